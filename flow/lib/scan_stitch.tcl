# Stage scan_stitch: a first global placement, then the scan chains stitched
# by location (specification, Reset, test and clock gating).
#
# Chains keep to one clock domain: the register clock's flops fill the last
# rclk_chains chains, the core clock's the others, in equal lengths of at most
# max_chain. Within a domain the flops follow a serpentine over horizontal
# stripes of the core, and each chain takes the next stretch of it, so a chain
# stays in one neighbourhood. Clock gates pass the clock while scan_en is high
# (their SE pin), so gated and free flops of one clock share a chain without
# a lockup latch. No chain ends on a synchroniser's first stage.
#
# The reset synchronisers' flops shift through the scan mux that this stage
# puts in front of D (scan muxes, below): its B2 is their scan input, its B1
# and its inverter's input their scan enable. A reset synchroniser's second stage
# follows its first stage on the chain, so that the first stage's output goes
# to the second stage's mux alone, in shift as in functional mode.

source [file dirname [info script]]/open.tcl

# Places for the location order and the scan_en tree; not timing driven, so
# the netlist stays as swapped. Same density and seed as the placement stage.
# A timing-driven placement here, with its repairs reverted, kept the tree's
# leaf groups closer to their final places, but the routed design then had
# 506 rule markers and 67 wiring faults.
global_placement -density $place_density -random_seed $place_seed

set block [ord::get_db_block]

# ---------------------------------------------------------------- scan muxes

# The kit's scan flops have no set or reset pin, so the swap leaves the reset
# synchronisers' flops (DFFASRHQN, asynchronous set from rst_n) plain. Each
# gets a scan mux in front of D here, an AO22 and an inverter in the flop's
# Vt (the kit has no two-input mux cell, and AO22 is its smallest cell that
# makes one):
#
#   Y = A1 & A2 | B1 & B2    A1 = not scan_en (the inverter's Y), A2 = D,
#                            B1 = scan_en, B2 = scan input
#
# With scan_en at 1 the flop takes the scan input, so QN = not SI as on a
# scan twin, and each link of a chain inverts alike; with scan_en at 0 it
# takes D. In shift mode the tester holds rst_n inactive, so the set stays
# off while the flop shifts.
#
# Added after the first global placement and set at their flop's place, they
# leave that placement and the chains' location order as they are without
# them. Made in the swap instead, they joined the first global placement,
# which then placed every cell differently; that routed design missed setup
# at SS by 11.0 ps on lane stage 3 paths.
#
# Their two nets (mux to D, inverter to A1) are kept from repair, so that no
# buffer comes between: the floorplan check, the scan reorder and the chain
# trace find the mux by its Y on D. A hold buffer goes on the scan link in
# front of B2 instead. The cells stay open to edits: the reorder rewires B2.
set db [ord::get_db]
set muxes 0
set set_reset_flops {}
foreach inst [$block getInsts] {
    if {[string match DFFASR* [[$inst getMaster] getName]]} {
        lappend set_reset_flops [$inst getName]
    }
}
foreach name [lsort $set_reset_flops] {
    set inst [$block findInst $name]
    regexp {_(ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> vt
    set mux_name "scan_mux_$muxes"
    set mux [odb::dbInst_create $block [$db findMaster AO22x1_$vt] $mux_name]
    set inv [odb::dbInst_create $block [$db findMaster INVx1_$vt] "${mux_name}_enable_n"]
    # Cell and net names differ: a netlist reader refuses a cell and a wire
    # of one name.
    set mux_net  [odb::dbNet_create $block "${mux_name}_out"]
    set enable_n [odb::dbNet_create $block "${mux_name}_enable_n_out"]
    set data_net [[$inst findITerm D] getNet]
    [$inst findITerm D] disconnect
    [$inst findITerm D] connect $mux_net
    [$mux findITerm Y] connect $mux_net
    [$mux findITerm A2] connect $data_net
    [$inv findITerm Y] connect $enable_n
    [$mux findITerm A1] connect $enable_n
    $mux_net setDoNotTouch 1
    $enable_n setDoNotTouch 1
    # The flop's logic guide, where it has one, holds the mux too.
    set group [$inst getGroup]
    if {$group ne "NULL" && $group ne ""} {
        $group addInst $mux
        $group addInst $inv
    }
    lassign [$inst getLocation] x y
    foreach cell [list $mux $inv] {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
    }
    puts "scan mux $mux_name in front of D of $name"
    incr muxes
}
global_connect
stage_figure scan_muxes $muxes count

# ---------------------------------------------------------------- tracing

# The output iterm or input bterm that drives a net, or empty.
proc net_source {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    return ""
}

# The clock port behind a clock pin, through clock gates, buffers and
# inverters; empty if none is found.
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        if {$net eq "NULL" || $net eq ""} {
            return ""
        }
        set source [net_source $net]
        if {$source eq ""} {
            return ""
        }
        if {[string match "*dbBTerm*" $source]} {
            return [$source getName]
        }
        set inst   [$source getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match BUF* $master] || [string match INV* $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# The scan mux in front of a plain flop's D (the AO22 put there above), or
# empty for a scan flop or a flop without one.
proc scan_mux {inst} {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        return ""
    }
    set d [$inst findITerm D]
    if {$d eq "NULL" || $d eq ""} {
        return ""
    }
    set source [net_source [$d getNet]]
    if {$source eq "" || [string match "*dbBTerm*" $source]} {
        return ""
    }
    set mux [$source getInst]
    if {![string match AO22* [[$mux getMaster] getName]] || [[$source getMTerm] getName] ne "Y"} {
        return ""
    }
    return $mux
}

# A flop's scan input: SI of a scan flop, B2 of a plain flop's scan mux.
proc scan_input {inst} {
    set mux [scan_mux $inst]
    if {$mux ne ""} {
        return [$mux findITerm B2]
    }
    return [$inst findITerm SI]
}

# A flop's scan enable pins: SE of a scan flop; B1 of a plain flop's scan mux
# and the input of the inverter that drives its A1.
proc scan_enable_pins {inst} {
    set mux [scan_mux $inst]
    if {$mux eq ""} {
        return [list [$inst findITerm SE]]
    }
    set inverter [[net_source [[$mux findITerm A1] getNet]] getInst]
    return [list [$mux findITerm B1] [$inverter findITerm A]]
}

# A flop's functional data net: D, or the scan mux's A2.
proc data_net {inst} {
    set mux [scan_mux $inst]
    if {$mux ne ""} {
        return [[$mux findITerm A2] getNet]
    }
    return [[$inst findITerm D] getNet]
}

# Where a flop's functional data comes from, through inverters and buffers
# only: port, same (a flop of its clock, with that flop), other (a flop of
# another clock) or none.
proc data_source {inst domain_of} {
    set net [data_net $inst]
    for {set depth 0} {$depth < 4} {incr depth} {
        if {$net eq "NULL" || $net eq ""} {
            return none
        }
        set source [net_source $net]
        if {$source eq ""} {
            return none
        }
        if {[string match "*dbBTerm*" $source]} {
            return port
        }
        set driver [$source getInst]
        set master [[$driver getMaster] getName]
        if {[dict exists $domain_of [$driver getName]]} {
            if {[dict get $domain_of [$driver getName]] eq [dict get $domain_of [$inst getName]]} {
                return [list same $driver]
            }
            return other
        }
        if {[string match BUF* $master] || [string match INV* $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return none
        }
    }
    return none
}

# Whether a flop's asynchronous set or reset comes from a port, through
# buffers and inverters.
proc async_from_port {inst} {
    foreach pin {SETN RESETN} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || $iterm eq ""} continue
        set net [$iterm getNet]
        for {set depth 0} {$depth < 8} {incr depth} {
            if {$net eq "NULL" || $net eq ""} break
            set source [net_source $net]
            if {$source eq ""} break
            if {[string match "*dbBTerm*" $source]} {
                return 1
            }
            set driver [$source getInst]
            set master [[$driver getMaster] getName]
            if {![string match BUF* $master] && ![string match INV* $master]} break
            set net [[$driver findITerm A] getNet]
        }
    }
    return 0
}

# A synchroniser's first stage: its data comes from a flop of another clock
# or from a port; or, in a reset synchroniser, its asynchronous set or reset
# comes from a port and its data from no flop of its own clock.
proc is_first_stage {inst domain_of} {
    set from [lindex [data_source $inst $domain_of] 0]
    if {$from in {port other}} {
        return 1
    }
    return [expr {[async_from_port $inst] && $from ne "same"}]
}

# A reset synchroniser's later stage: a muxed flop whose data comes from a
# muxed flop of its own clock. Returns that flop (the stage before), or empty.
proc stage_before {inst domain_of} {
    if {[scan_mux $inst] eq ""} {
        return ""
    }
    lassign [data_source $inst $domain_of] from driver
    if {$from ne "same" || [scan_mux $driver] eq ""} {
        return ""
    }
    return $driver
}

# ---------------------------------------------------------------- flops by domain

# Scan flops, and plain flops behind a scan mux.
set domain_of [dict create]
set flops [dict create clk {} rclk {}]
set muxed 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master] && [scan_mux $inst] ne ""} {
        incr muxed
    } elseif {![string match SDF* $master]} continue
    set root [clock_root [$inst findITerm CLK]]
    if {$root ni {clk rclk}} {
        error "scan_stitch: [$inst getName] is clocked from '$root', not clk or rclk"
    }
    dict set domain_of [$inst getName] $root
    dict lappend flops $root $inst
}
stage_figure scan_flops_muxed $muxed count

# A reset synchroniser's later stages leave the location order and join
# their chain right after the stage before (chain ends, below).
set followers [dict create]
dict for {name domain} $domain_of {
    set before [stage_before [$block findInst $name] $domain_of]
    if {$before ne ""} {
        dict set followers [$before getName] [$block findInst $name]
    }
}
set following [dict values $followers]
stage_figure scan_flops_following [llength $following] count

# ---------------------------------------------------------------- order

# Serpentine over horizontal stripes: west to east in even stripes, east to
# west in odd ones. Stripe count makes a chain's stretch about square.
proc serpentine {insts stripes core_y0 core_height} {
    set keyed {}
    set stripe_height [expr {$core_height / $stripes}]
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set x [expr {$x / 1000.0}]
        set y [expr {$y / 1000.0}]
        set stripe [expr {min($stripes - 1, max(0, int(($y - $core_y0) / $stripe_height)))}]
        set along [expr {$stripe % 2 == 0 ? $x : -$x}]
        lappend keyed [list $stripe $along [$inst getName] $inst]
    }
    set order {}
    foreach entry [lsort -index 0 -integer [lsort -index 1 -real [lsort -index 2 $keyed]]] {
        lappend order [lindex $entry 3]
    }
    return $order
}

# Cuts an ordered list into count stretches of equal length (within one).
proc cut_equal {items count} {
    set pieces {}
    set total [llength $items]
    set start 0
    for {set piece 0} {$piece < $count} {incr piece} {
        set end [expr {($piece + 1) * $total / $count}]
        lappend pieces [lrange $items $start [expr {$end - 1}]]
        set start $end
    }
    return $pieces
}

# The clock gate in front of a flop's clock pin (through buffers and
# inverters), or empty for a flop on the free clock.
proc clock_gate {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        if {$net eq "NULL" || $net eq ""} {
            return ""
        }
        set source [net_source $net]
        if {$source eq "" || [string match "*dbBTerm*" $source]} {
            return ""
        }
        set driver [$source getInst]
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            return [$driver getName]
        }
        if {[string match BUF* $master] || [string match INV* $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# A window of a chain's stretch reordered so that the flops behind one clock
# gate follow each other, gates in the order in which the serpentine first
# meets them and flops of a gate in serpentine order. A shift link between
# flops under two gates sees the skew between the gates' trees, which hold
# repair pays for with buffers on the link. Whole stretches reordered so
# (about 600 flops) took hold buffers from 7.06% to 1.86% of cell area, but
# their long scan links left 622 rule markers after routing; windows of
# gate_window flops keep the links short (windows of 64: 4.04% and 6 rule
# markers; of 16: 4.25%, no markers, 11 wiring faults).
set gate_window 32
proc by_gate {members} {
    set first [dict create]
    set keyed {}
    set position 0
    foreach inst $members {
        set gate [clock_gate $inst]
        if {![dict exists $first $gate]} {
            dict set first $gate $position
        }
        lappend keyed [list [dict get $first $gate] $position $inst]
        incr position
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $entry 2]
    }
    return $ordered
}

set clk_chains [expr {$scan_chains - $rclk_chains}]
set chains {}
foreach {domain count} [list clk $clk_chains rclk $rclk_chains] {
    set members [dict get $flops $domain]
    set needed  [expr {int(ceil([llength $members] / double($max_chain)))}]
    # Too few scan ports make chains longer than the limit: stitched all the
    # same, and shown by the figures and the floorplan check.
    if {$needed > $count} {
        puts "WARNING: scan_stitch: $domain has [llength $members] flops, which need $needed chains of at most $max_chain; $count are given"
    }
    stage_figure scan_flops_$domain [llength $members] count
    stage_figure scan_chains_needed_$domain $needed count
    set stripes [expr {max(1, round(sqrt($count / $aspect_ratio)))}]
    set leading {}
    foreach inst $members {
        if {[lsearch -exact $following $inst] < 0} {
            lappend leading $inst
        }
    }
    set order [serpentine $leading $stripes $core_y0 $core_height]
    foreach piece [cut_equal $order $count] {
        set members {}
        for {set start 0} {$start < [llength $piece]} {incr start $gate_window} {
            lappend members {*}[by_gate [lrange $piece $start [expr {$start + $gate_window - 1}]]]
        }
        lappend chains [list $domain $members]
    }
}

# ---------------------------------------------------------------- chain ends

# Each later stage of a reset synchroniser goes in right after its stage
# before; a stage before that is itself a follower takes its own in turn.
proc with_followers {members followers} {
    set result {}
    foreach inst $members {
        lappend result $inst
        set name [$inst getName]
        while {[dict exists $followers $name]} {
            set next [dict get $followers $name]
            lappend result $next
            set name [$next getName]
        }
    }
    return $result
}

# A chain that would end on a synchroniser's first stage ends on the nearest
# flop before it that is none and follows no stage; the two trade places.
set moved_ends 0
set chains_ordered {}
foreach chain $chains {
    lassign $chain domain members
    set members [with_followers $members $followers]
    set last [expr {[llength $members] - 1}]
    if {$last >= 0 && [is_first_stage [lindex $members $last] $domain_of]} {
        for {set other [expr {$last - 1}]} {$other >= 0} {incr other -1} {
            set candidate [lindex $members $other]
            if {![is_first_stage $candidate $domain_of] && [lsearch -exact $following $candidate] < 0} break
        }
        if {$other < 0} {
            error "scan_stitch: a $domain chain holds only synchroniser first stages"
        }
        set end [lindex $members $last]
        lset members $last [lindex $members $other]
        lset members $other $end
        incr moved_ends
    }
    lappend chains_ordered [list $domain $members]
}

# ---------------------------------------------------------------- wiring

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || $bterm eq ""} {
        error "scan_stitch: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || $net eq ""} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Removes cells that drive nothing any more (the tie cells and buffers that
# held a scan output low), and then what drove only them.
proc sweep_dead {block net} {
    while {$net ne "" && $net ne "NULL"} {
        if {[llength [$net getBTerms]] > 0} return
        set readers 0
        set source ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set source $iterm
            } else {
                incr readers
            }
        }
        if {$readers > 0 || $source eq ""} return
        set inst [$source getInst]
        set next ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set next [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $next
    }
}

set scan_enable [port_net $block scan_en]

# Clock gates that synthesis inferred come with their test enable tied low;
# while scan_en is high every gate must pass the clock, or the flops behind it
# do not shift. Each SE pin moves to scan_en, and the tie that fed it goes when
# nothing else reads it.
set gates_enabled 0
foreach inst [$block getInsts] {
    if {![string match {ICG*} [[$inst getMaster] getName]]} continue
    set test_enable [$inst findITerm SE]
    set old_net [$test_enable getNet]
    if {$old_net eq $scan_enable} continue
    $test_enable disconnect
    $test_enable connect $scan_enable
    if {$old_net ne "NULL" && $old_net ne ""} {
        sweep_dead $block $old_net
    }
    incr gates_enabled
}
stage_figure clock_gates_to_scan_enable $gates_enabled count

set chain_index 0
set longest 0
set links 0
foreach chain $chains_ordered {
    lassign $chain domain members
    set previous [port_net $block "scan_in\[$chain_index\]"]
    set position 0
    foreach inst $members {
        foreach pin [scan_enable_pins $inst] {
            $pin connect $scan_enable
        }
        [scan_input $inst] connect $previous
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL" || $net eq ""} {
            set net [odb::dbNet_create $block "scan_chain_${chain_index}_$position"]
            $output connect $net
        }
        set previous $net
        incr position
        incr links
    }

    # The chain's last output drives its scan output port in place of the
    # constant that the RTL gives it.
    set out_port [$block findBTerm "scan_out\[$chain_index\]"]
    set old_net [$out_port getNet]
    $out_port disconnect
    $out_port connect $previous
    sweep_dead $block $old_net

    set longest [expr {max($longest, [llength $members])}]
    puts [format "chain %2d %-4s %4d flops  first %s  last %s" $chain_index $domain \
        [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]]
    incr chain_index
}

# ---------------------------------------------------------------- scan enable

# A buffer tree from the scan_en port to every SE pin (scan flops and clock
# gates). Each level groups the level below by square bins of the core that
# double in side from level to level, so that every net of a level stays
# within one bin; a bin with more loads than its level allows is cut into
# equal groups along x. Each group gets a buffer at its centre. Above the
# last level a spine joins the top buffers: one spine buffer beside each, in
# a serpentine over the core, each driving its top buffer and the next spine
# buffer; the port drives the first spine buffer.
#
# scan_en is under case analysis in both modes, so the tree's delay and
# balance do not count; only slew and capacitance at SS do (sign-off limit
# 320 ps). A tree that grows to one root has nets that span the core (223 um
# at its root after placement, 326 ps estimated at SS); the spine's nets span
# the distance between two neighbouring top buffers.
#
# Level table, leaves first:
#   bin   side of the bin that bounds a group, um
#   loads most loads a buffer drives
#   cell  buffer, in the first Vt flavour
# Leaves: 20 SE pins of about 1 fF within 16 um at the first placement; the
# placement stage spreads some groups over 150 um and more, so the leaf
# buffer is a BUFx6f. Upper levels: few loads on the strong buffers (the
# third level at 8 loads of a BUFx12f gave 211 ps, estimated at SS on the
# placed design).
set enable_levels {
    16   20 BUFx6f
    32   12 BUFx12f
    64    4 BUFx16f
}
set enable_spine_buffer BUFx16f
set enable_spine_stripe 64   ;# um, stripe height of the spine's serpentine

# Groups of input pins by bin of side bin_um (database units from the core's
# corner) at their cells' places, then each bin cut into equal groups of at
# most loads along x. Pins, not cells: a scan mux and its inverter are two
# loads of one flop.
proc bin_groups {pins bin_um loads core_x core_y} {
    set bin [expr {int(round($bin_um * 1000))}]
    set by_bin [dict create]
    foreach pin $pins {
        set inst [$pin getInst]
        lassign [$inst getLocation] x y
        set key [list [expr {($x - $core_x) / $bin}] [expr {($y - $core_y) / $bin}]]
        dict lappend by_bin $key [list $x $y "[$inst getName]/[[$pin getMTerm] getName]" $pin]
    }
    set groups {}
    foreach key [lsort [dict keys $by_bin]] {
        set members [lsort -index 0 -integer [lsort -index 1 -integer [lsort -index 2 [dict get $by_bin $key]]]]
        set count [expr {int(ceil([llength $members] / double($loads)))}]
        foreach piece [cut_equal $members $count] {
            set group {}
            foreach entry $piece {
                lappend group [lindex $entry 3]
            }
            lappend groups $group
        }
    }
    return $groups
}

set db [ord::get_db]
set core [$block getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]
set sinks {}
foreach iterm [$scan_enable getITerms] {
    if {[$iterm isInputSignal]} {
        lappend sinks $iterm
    }
}
stage_figure scan_en_sinks [llength $sinks] count
set level 0
set buffers 0
set tree_nets {}
set current $sinks
foreach {bin_um loads cell} $enable_levels {
    if {[llength $current] <= 1} break
    set master [$db findMaster ${cell}_ASAP7_75t_$vt_first]
    set groups [bin_groups $current $bin_um $loads $core_x $core_y]
    set next {}
    set index 0
    foreach group $groups {
        # Buffer and net get different names: a netlist reader refuses a cell
        # and a wire of one name.
        set name "scan_en_tree_${level}_$index"
        set buffer [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block "${name}_out"]
        [$buffer findITerm Y] connect $net
        set sum_x 0
        set sum_y 0
        foreach pin $group {
            $pin connect $net
            lassign [[$pin getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        lappend tree_nets $net
        lappend next [$buffer findITerm A]
        incr buffers
        incr index
    }
    stage_figure scan_en_tree_level_${level} [llength $next] buffers
    set current $next
    incr level
}

# The spine: serpentine over stripes, west to east in even stripes. It
# starts at the top buffer nearest the port and runs both ways from there,
# so that the port's own wire is short.
set spine_stripe [expr {int(round($enable_spine_stripe * 1000))}]
set keyed {}
foreach pin $current {
    set inst [$pin getInst]
    lassign [$inst getLocation] x y
    set stripe [expr {($y - $core_y) / $spine_stripe}]
    set along [expr {$stripe % 2 ? -$x : $x}]
    lappend keyed [list $stripe $along [$inst getName] $inst]
}
set spine_order {}
foreach entry [lsort -index 0 -integer [lsort -index 1 -integer [lsort -index 2 $keyed]]] {
    lappend spine_order [lindex $entry 3]
}
set port_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
set start 0
set nearest ""
for {set position 0} {$position < [llength $spine_order]} {incr position} {
    lassign [[lindex $spine_order $position] getLocation] x y
    set distance [expr {abs($x - [$port_box xCenter]) + abs($y - [$port_box yCenter])}]
    if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        set start $position
    }
}
stage_figure scan_en_port_to_spine_um [expr {$nearest / 1000.0}] um

# One spine buffer beside a top buffer, driven from the net given.
set spine_master [$db findMaster ${enable_spine_buffer}_ASAP7_75t_$vt_first]
set index 0
proc spine_buffer {top driver_net} {
    global block spine_master tree_nets buffers index
    set buffer [odb::dbInst_create $block $spine_master scan_en_tree_spine_$index]
    set net [odb::dbNet_create $block scan_en_tree_spine_${index}_out]
    [$buffer findITerm A] connect $driver_net
    [$buffer findITerm Y] connect $net
    [$top findITerm A] connect $net
    lassign [$top getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend tree_nets $net
    incr buffers
    incr index
    return $net
}
set start_net [spine_buffer [lindex $spine_order $start] $scan_enable]
set previous $start_net
foreach top [lrange $spine_order [expr {$start + 1}] end] {
    set previous [spine_buffer $top $previous]
}
set previous $start_net
foreach top [lreverse [lrange $spine_order 0 [expr {$start - 1}]]] {
    set previous [spine_buffer $top $previous]
}
stage_figure scan_en_spine_buffers $index count

# Kept as built, once wired: repair would otherwise resize or rebuffer the
# tree's nets one at a time, which the per-level bounds already keep within
# the limits.
foreach net $tree_nets {
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            [$iterm getInst] setDoNotTouch 1
        }
    }
}
stage_figure scan_en_tree_levels [expr {$level + 1}] count   ;# with the spine
stage_figure scan_en_tree_buffers $buffers count

stage_figure scan_chains $chain_index count
stage_figure scan_chain_longest $longest flops
stage_figure scan_links $links count
stage_figure scan_chain_ends_moved $moved_ends count

write_db $stage_out
