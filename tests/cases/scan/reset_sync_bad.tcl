# Bad case for the floorplan check (scripts/check_floorplan.tcl): the reset
# synchronisers' scan wiring broken in two ways. The check reads the chains
# from the netlist, so the case changes the netlist alone.
#
#   scan_sync_pairs: on the core clock's chain, the flop that follows the
#   synchroniser's second stage moves in between the two stages (first
#   stage, that flop, second stage, the rest of the chain as before), so the
#   second stage no longer follows its stage before.
#
#   scan_chain_cover: the register clock synchroniser's second stage takes D
#   straight from its functional data, past its scan mux; it is then a plain
#   flop without a scan mux, and its first stage's output reaches a mux that
#   feeds no flop, so the chain stops there.

set block [ord::get_db_block]

proc case_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || $inst eq ""} {
        error "reset_sync_bad case: no cell $name"
    }
    return $inst
}

# The AO22 whose Y drives a flop's D (the swap's scan mux).
proc case_mux {flop} {
    foreach iterm [[[$flop findITerm D] getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match AO22* [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    error "reset_sync_bad case: no scan mux in front of [$flop getName]"
}

# The first scan input pin (SI, or a scan mux's B2) that a net reaches
# through buffers and inverters; empty at a port. A synchroniser's output
# also drives its domain's reset tree, so the search may pass through
# thousands of its buffers before it meets the next link of the chain.
proc case_next_scan_input {net} {
    set queue [list $net]
    for {set step 0} {$step < 4096 && [llength $queue]} {incr step} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI" || ([string match AO22* $master] && $pin eq "B2")} {
                return $iterm
            }
            if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
                lappend queue [[$inst findITerm Y] getNet]
            }
        }
    }
    return ""
}

# ---------------------------------------------------------------- pair apart

set first  [case_inst {u_rst_sync_clk.release_stage$_DFF_PN1_}]
set second [case_inst {u_rst_sync_clk.rst_out$_DFF_PN1_}]
set second_input [[case_mux $second] findITerm B2]
set third_input [case_next_scan_input [[$second findITerm QN] getNet]]
if {$third_input eq "" || [[$third_input getMTerm] getName] ne "SI"} {
    error "reset_sync_bad case: no scan flop follows [$second getName] on its chain"
}
set third [$third_input getInst]
set after_third [case_next_scan_input [[$third findITerm QN] getNet]]

# first -> third -> second -> what followed third (or its scan_out).
set first_out  [[$first findITerm QN] getNet]
set second_out [[$second findITerm QN] getNet]
set third_out  [[$third findITerm QN] getNet]
$second_input disconnect
$third_input disconnect
$third_input connect $first_out
$second_input connect $third_out
if {$after_third ne ""} {
    $after_third disconnect
    $after_third connect $second_out
} else {
    foreach bterm [$third_out getBTerms] {
        $bterm disconnect
        $bterm connect $second_out
    }
}
puts "reset_sync_bad case: [$third getName] now shifts between [$first getName] and [$second getName]"

# ---------------------------------------------------------------- mux bypassed

set flop [case_inst {u_rst_sync_rclk.rst_out$_DFF_PN1_}]
set mux  [case_mux $flop]
set mux_out [[$flop findITerm D] getNet]
$mux_out setDoNotTouch 0
[$flop findITerm D] disconnect
[$flop findITerm D] connect [[$mux findITerm A2] getNet]
puts "reset_sync_bad case: [$flop getName] bypasses [$mux getName]"
