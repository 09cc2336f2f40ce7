# Bad case for the floorplan check (scripts/check_floorplan.tcl): two scan
# chains joined into one that is longer than the limit. The check reads the
# chains from the netlist, so the case changes the netlist alone and leaves
# the flow's settings as they are.
#
#   scan_chain_length: chain 1's first flop takes its scan input from chain
#   0's last flop instead of from scan_in[1]. The walk from scan_in[0] then
#   runs through both chains (about 1,200 flops against at most 640); both
#   are core clock chains, so no other verdict than length and cover is hit.

set block [ord::get_db_block]

# The net behind a net through buffers and inverters, towards its driver.
proc case_driver_inst {net} {
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match SDF* $master]} {
            return $driver
        }
        if {![string match BUF* $master] && ![string match INV* $master]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# The first scan input pin that a net reaches through buffers and inverters.
proc case_first_si {net} {
    set queue [list $net]
    for {set step 0} {$step < 64 && [llength $queue]} {incr step} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                return $iterm
            }
            if {[string match BUF* $master] || [string match INV* $master]} {
                lappend queue [[$inst findITerm Y] getNet]
            }
        }
    }
    return ""
}

set last_of_0 [case_driver_inst [[$block findBTerm "scan_out\[0\]"] getNet]]
set first_si_of_1 [case_first_si [[$block findBTerm "scan_in\[1\]"] getNet]]
if {$last_of_0 eq "" || $first_si_of_1 eq ""} {
    error "long_chain case: chain 0's last flop or chain 1's first scan input not found"
}
puts "long_chain case: [[$first_si_of_1 getInst] getName] SI now follows [$last_of_0 getName]"
$first_si_of_1 disconnect
$first_si_of_1 connect [[$last_of_0 findITerm QN] getNet]
