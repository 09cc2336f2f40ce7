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

source [file dirname [info script]]/open.tcl

# Places for the location order; not timing driven, so the netlist stays as
# swapped. Same density and seed as the placement stage.
global_placement -density $place_density -random_seed $place_seed

set block [ord::get_db_block]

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

# A synchroniser's first stage: D comes, through inverters and buffers only,
# from a flop of another clock or from a port.
proc is_first_stage {inst domain_of} {
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$depth < 4} {incr depth} {
        if {$net eq "NULL" || $net eq ""} {
            return 0
        }
        set source [net_source $net]
        if {$source eq ""} {
            return 0
        }
        if {[string match "*dbBTerm*" $source]} {
            return 1
        }
        set driver [$source getInst]
        set master [[$driver getMaster] getName]
        if {[dict exists $domain_of [$driver getName]]} {
            return [expr {[dict get $domain_of [$driver getName]] ne [dict get $domain_of [$inst getName]]}]
        }
        if {[string match BUF* $master] || [string match INV* $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return 0
        }
    }
    return 0
}

# ---------------------------------------------------------------- flops by domain

set domain_of [dict create]
set flops [dict create clk {} rclk {}]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDF* $master]} continue
    set root [clock_root [$inst findITerm CLK]]
    if {$root ni {clk rclk}} {
        error "scan_stitch: [$inst getName] is clocked from '$root', not clk or rclk"
    }
    dict set domain_of [$inst getName] $root
    dict lappend flops $root $inst
}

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
    set order [serpentine $members $stripes $core_y0 $core_height]
    foreach piece [cut_equal $order $count] {
        lappend chains [list $domain $piece]
    }
}

# ---------------------------------------------------------------- chain ends

# A chain that would end on a synchroniser's first stage ends on the nearest
# flop before it that is none; the two trade places.
set moved_ends 0
set chains_ordered {}
foreach chain $chains {
    lassign $chain domain members
    set last [expr {[llength $members] - 1}]
    if {$last >= 0 && [is_first_stage [lindex $members $last] $domain_of]} {
        for {set other [expr {$last - 1}]} {$other >= 0} {incr other -1} {
            if {![is_first_stage [lindex $members $other] $domain_of]} break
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
        [$inst findITerm SE] connect $scan_enable
        [$inst findITerm SI] connect $previous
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
# gates): sinks in groups of enable_fanout by place, a buffer at each group's
# centre, and so on up to one buffer at the port. The tree is dont_touch, so
# that placement and repair keep it balanced instead of chaining buffers.
# Serpentine over stripes 20 um tall (20,000 database units), so that each
# group of sinks is a short stretch of one stripe.
proc place_order {insts} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set stripe [expr {$y / 20000}]
        set along [expr {$stripe % 2 ? -$x : $x}]
        lappend keyed [list $stripe $along [$inst getName] $inst]
    }
    set order {}
    foreach entry [lsort -index 0 -integer [lsort -index 1 -integer [lsort -index 2 $keyed]]] {
        lappend order [lindex $entry 3]
    }
    return $order
}

set db [ord::get_db]
set enable_master [$db findMaster $buffer_master]
set sinks {}
foreach iterm [$scan_enable getITerms] {
    if {[$iterm isInputSignal]} {
        lappend sinks [$iterm getInst]
    }
}
set level 0
set buffers 0
set tree_nets {}
set enable_fanout 24   ;# SE pins (0.6 fF) and wire a BUFx4 drives within the slew limit
set current $sinks
set pin_of_level SE
while {[llength $current] > 1} {
    set groups [cut_equal [place_order $current] [expr {int(ceil([llength $current] / double($enable_fanout)))}]]
    set next {}
    set index 0
    foreach group $groups {
        # Buffer and net get different names: a netlist reader refuses a cell
        # and a wire of one name.
        set name "scan_en_tree_${level}_$index"
        set buffer [odb::dbInst_create $block $enable_master $name]
        set net [odb::dbNet_create $block "${name}_out"]
        [$buffer findITerm Y] connect $net
        set sum_x 0
        set sum_y 0
        foreach inst $group {
            [$inst findITerm $pin_of_level] connect $net
            lassign [$inst getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        lappend tree_nets $net
        lappend next $buffer
        incr buffers
        incr index
    }
    set current $next
    set pin_of_level A
    incr level
}
[[lindex $current 0] findITerm A] connect $scan_enable

# Kept as built, once wired.
foreach net $tree_nets {
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            [$iterm getInst] setDoNotTouch 1
        }
    }
}
stage_figure scan_en_tree_levels $level count
stage_figure scan_en_tree_buffers $buffers count

stage_figure scan_chains $chain_index count
stage_figure scan_chain_longest $longest flops
stage_figure scan_links $links count
stage_figure scan_chain_ends_moved $moved_ends count

write_db $stage_out
