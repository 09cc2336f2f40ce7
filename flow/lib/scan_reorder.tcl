# Scan chains reordered on the built clock tree (specification, Reset, test
# and clock gating). Sourced by the clock tree stage after the tree stands
# and before setup and hold repair.
#
# The chains come stitched by location (scan_stitch.tcl), so a link often
# joins flops under different clock gates, and the capturing flop's clock
# comes later than the launching one's: hold repair then pads the link. Here
# each chain keeps its flops, its scan_in and scan_out ports and its domain,
# and takes a new order:
#
#   groups   the chain's flops by the net that drives their clock pin (one
#            leaf of the tree), so links within a group see no skew
#   order    groups by falling clock latency at FF: the next group comes
#            from those within reorder_window of the latest group left; of
#            these, the flop of least cost enters next, the cost being its
#            distance from the last flop plus reorder_skew_price for each ps
#            of the link's hold skew over reorder_tolerance
#   inside   a group's flops by nearest neighbour from the entry flop
#   end      the group nearest to scan_out last, its flop nearest to the
#            port at the end; no chain ends on a synchroniser's first stage
#   pairs    a reset synchroniser's second stage right after its first stage
#            (as the stitching stage puts it), so that the first stage's
#            output reaches the second stage's scan mux alone
#
# A scan flop's scan input is its SI pin; a reset synchroniser's flop (no
# scan twin in the kit) shifts through the scan mux in front of its D
# (scan_stitch.tcl), whose B2 is its scan input.
#
# Hold skew is what the hold check at FF sees: the capture flop's late clock
# arrival less the launch flop's early one, less the pessimism of the tree
# the two share. Between leaves of different branches the derates (0.95 and
# 1.05) put some 10 ps of skew on flops of equal latency, so a link between
# neighbouring leaves of one branch is preferred to one across the tree.
# Arrivals are those of the tree as built (placement parasitics). The rewired
# chains are traced again from their ports; a chain that does not trace as
# ordered stops the stage.
#
#   DMT_REORDER_CASE  optional Tcl file sourced after the rewiring and before
#                     the trace, which breaks a chain (bad case of the trace)

set reorder_window     6.0   ;# ps of FF latency: groups this close to the latest left may come next, which keeps the order falling
set reorder_skew_price 10.0   ;# um of scan wire that a ps of hold skew over the tolerance costs: 3 left 841 links over 5 ps (91,389 um of wire), 10 left 631 (97,285 um); no price, 527 at 120,119 um
set reorder_tolerance  2.0   ;# ps of hold skew a link takes at no cost; the direct path (35 to 40 ps at FF) covers hold time, uncertainty and margin (22 ps)
set reorder_report     5.0   ;# ps: links whose hold skew exceeds this are counted in the figures

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- netlist helpers

# The scan mux (AO22) whose Y drives a plain flop's D, or empty for a scan
# flop or a flop without one. The swap keeps the mux and its net from repair,
# so the mux drives D directly.
proc reorder_scan_mux {inst} {
    if {![string match DFF* [[$inst getMaster] getName]]} {
        return ""
    }
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL" || $net eq ""} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set mux [$iterm getInst]
            if {[string match AO22* [[$mux getMaster] getName]] && [[$iterm getMTerm] getName] eq "Y"} {
                return $mux
            }
        }
    }
    return ""
}

# A flop on a chain: a scan flop, or a plain flop behind a scan mux.
proc reorder_is_flop {inst} {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
        return 1
    }
    return [expr {[string match DFF* $master] && [reorder_scan_mux $inst] ne ""}]
}

# A chain flop's scan input pin: SI, or the scan mux's B2.
proc reorder_scan_input {inst} {
    set mux [reorder_scan_mux $inst]
    if {$mux ne ""} {
        return [$mux findITerm B2]
    }
    return [$inst findITerm SI]
}

# The chain flop whose scan input an input pin is, or empty: the flop of an SI
# pin, or the flop that a scan mux's B2 feeds.
proc reorder_flop_of {iterm} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* $master]} {
        return [expr {$pin eq "SI" ? $inst : ""}]
    }
    if {![string match AO22* $master] || $pin ne "B2"} {
        return ""
    }
    foreach load [[[$inst findITerm Y] getNet] getITerms] {
        set flop [$load getInst]
        if {[[$load getMTerm] getName] eq "D" && [string match DFF* [[$flop getMaster] getName]]} {
            return $flop
        }
    }
    return ""
}

# Buffers and inverters that repair puts on a net (inverters in pairs).
proc reorder_is_repeater {inst} {
    return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

# The output iterm or input bterm that drives a net, or empty.
proc reorder_net_source {net} {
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

proc reorder_output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return ""
}

# Scan inputs reached from a net through repeaters (placement's repair puts
# them on a flop output with many loads, the port stage a buffer on each
# port).
proc reorder_scan_loads {net depth} {
    set found {}
    if {$net eq "" || $net eq "NULL" || $depth > 16} {
        return $found
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[reorder_flop_of $iterm] ne ""} {
            lappend found $iterm
        } elseif {[reorder_is_repeater $inst]} {
            lappend found {*}[reorder_scan_loads [reorder_output_net $inst] [expr {$depth + 1}]]
        }
    }
    return $found
}

# True when the net reaches the output port through repeaters alone.
proc reorder_reaches_port {net port depth} {
    if {$net eq "" || $net eq "NULL" || $depth > 16} {
        return 0
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} {
            return 1
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[reorder_is_repeater $inst] && [reorder_reaches_port [reorder_output_net $inst] $port [expr {$depth + 1}]]} {
            return 1
        }
    }
    return 0
}

# A chain as wired: its flops from scan_in to scan_out. Fails where a link
# reaches no scan input, or more than one.
proc reorder_trace {block index} {
    set port_in  "scan_in\[$index\]"
    set port_out "scan_out\[$index\]"
    set bterm [$block findBTerm $port_in]
    if {$bterm eq "NULL" || $bterm eq ""} {
        error "scan_reorder: no port $port_in"
    }
    set net [$bterm getNet]
    set flops {}
    set seen [dict create]
    while {1} {
        set loads [reorder_scan_loads $net 0]
        if {[llength $loads] == 0} break
        if {[llength $loads] > 1} {
            error "scan_reorder: chain $index forks after [llength $flops] flops"
        }
        set inst [reorder_flop_of [lindex $loads 0]]
        if {[dict exists $seen [$inst getName]]} {
            error "scan_reorder: chain $index loops at [$inst getName]"
        }
        dict set seen [$inst getName] 1
        lappend flops $inst
        set net [[$inst findITerm QN] getNet]
    }
    if {![reorder_reaches_port $net $port_out 0]} {
        error "scan_reorder: chain $index does not reach $port_out after [llength $flops] flops"
    }
    return $flops
}

# Removes repeaters that drive nothing any more, and then those that drove
# only them; stops at a flop, a port or a net with other loads.
proc reorder_sweep {net} {
    set removed 0
    while {$net ne "" && $net ne "NULL"} {
        if {[llength [$net getBTerms]] > 0} break
        set source ""
        set readers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set source $iterm
            } else {
                incr readers
            }
        }
        if {$readers > 0 || $source eq ""} break
        set inst [$source getInst]
        if {![reorder_is_repeater $inst] || [$inst isDoNotTouch]} break
        set next [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set net $next
    }
    return $removed
}

# ---------------------------------------------------------------- places and latency

# A cell's centre in um, kept once asked: the order asks it many times.
proc reorder_point {inst} {
    global dbu reorder_points
    set name [$inst getName]
    if {![info exists reorder_points($name)]} {
        set box [$inst getBBox]
        set reorder_points($name) [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                                        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    return $reorder_points($name)
}

proc reorder_distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Where a chain's scan input and scan output meet the core: the driver of the
# net before the first flop and the port of scan_out.
proc reorder_port_point {block name} {
    global dbu
    set box [[$block findBTerm $name] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc reorder_source_point {net} {
    set source [reorder_net_source $net]
    if {$source eq ""} {
        return ""
    }
    if {[string match "*dbBTerm*" $source]} {
        return [reorder_port_point [ord::get_db_block] [$source getName]]
    }
    return [reorder_point [$source getInst]]
}

# Manhattan length of a chain in um: start, the flops in order, end.
proc reorder_wire {start flops end} {
    set total 0.0
    set previous $start
    foreach inst $flops {
        set here [reorder_point $inst]
        if {$previous ne ""} {
            set total [expr {$total + [reorder_distance $previous $here]}]
        }
        set previous $here
    }
    return [expr {$total + [reorder_distance $previous $end]}]
}

# ---------------------------------------------------------------- synchronisers

# The clock port behind a clock pin, through the tree's buffers and
# inverters and through clock gates; empty if none is found.
proc reorder_clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL" || $net eq ""} {
            return ""
        }
        set source [reorder_net_source $net]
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

# A flop's functional data net: D, or the scan mux's A2.
proc reorder_data_net {inst} {
    set mux [reorder_scan_mux $inst]
    if {$mux ne ""} {
        return [[$mux findITerm A2] getNet]
    }
    return [[$inst findITerm D] getNet]
}

# Where a flop's functional data comes from, through inverters and buffers
# only: port, same (a flop of its clock, with that flop), other (a flop of
# another clock) or none.
proc reorder_data_source {inst domain_of} {
    set net [reorder_data_net $inst]
    for {set depth 0} {$depth < 4} {incr depth} {
        if {$net eq "NULL" || $net eq ""} {
            return none
        }
        set source [reorder_net_source $net]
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
proc reorder_async_from_port {inst} {
    foreach pin {SETN RESETN} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || $iterm eq ""} continue
        set net [$iterm getNet]
        for {set depth 0} {$depth < 8} {incr depth} {
            if {$net eq "NULL" || $net eq ""} break
            set source [reorder_net_source $net]
            if {$source eq ""} break
            if {[string match "*dbBTerm*" $source]} {
                return 1
            }
            set driver [$source getInst]
            if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} break
            set net [[$driver findITerm A] getNet]
        }
    }
    return 0
}

# A synchroniser's first stage, as the stitching stage tells it: its data
# comes, through inverters and buffers only, from a flop of another clock or
# from a port; or, in a reset synchroniser, its asynchronous set or reset
# comes from a port and its data from no flop of its own clock.
proc reorder_is_first_stage {inst domain_of} {
    set from [lindex [reorder_data_source $inst $domain_of] 0]
    if {$from in {port other}} {
        return 1
    }
    return [expr {[reorder_async_from_port $inst] && $from ne "same"}]
}

# A reset synchroniser's later stage: a muxed flop whose data comes from a
# muxed flop of its own clock. Returns that flop (the stage before), or empty.
proc reorder_stage_before {inst domain_of} {
    if {[reorder_scan_mux $inst] eq ""} {
        return ""
    }
    lassign [reorder_data_source $inst $domain_of] from driver
    if {$from ne "same" || [reorder_scan_mux $driver] eq ""} {
        return ""
    }
    return $driver
}

# ---------------------------------------------------------------- chains as stitched

set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL" && [$block findBTerm "scan_in\[$chain_count\]"] ne ""} {
    incr chain_count
}
if {$chain_count == 0} {
    error "scan_reorder: no scan_in port"
}

set chains {}
set domain_of [dict create]
set flop_count 0
for {set index 0} {$index < $chain_count} {incr index} {
    set flops [reorder_trace $block $index]
    if {![llength $flops]} {
        error "scan_reorder: chain $index holds no flop"
    }
    foreach inst $flops {
        set root [reorder_clock_root [$inst findITerm CLK]]
        if {$root ni {clk rclk}} {
            error "scan_reorder: [$inst getName] is clocked from '$root', not clk or rclk"
        }
        dict set domain_of [$inst getName] $root
    }
    lappend chains $flops
    incr flop_count [llength $flops]
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[reorder_is_flop $inst]} {
        incr scan_flops
    }
}
if {$flop_count != $scan_flops} {
    error "scan_reorder: the chains hold $flop_count flops of $scan_flops"
}

# Reset synchroniser pairs: each later stage by the name of its stage before.
set muxed_flops 0
set follower_of [dict create]
dict for {name root} $domain_of {
    set inst [$block findInst $name]
    if {[reorder_scan_mux $inst] ne ""} {
        incr muxed_flops
    }
    set before [reorder_stage_before $inst $domain_of]
    if {$before ne ""} {
        dict set follower_of [$before getName] $inst
    }
}
set followers [lmap inst [dict values $follower_of] {$inst getName}]

# ---------------------------------------------------------------- hold skew of a link

# Clock arrivals from the timer: each pin's earliest arrival over the
# corners is FF's early one, its latest SS's late one. The other arrival of
# each corner follows from the constraints' derates (flow/dmt.sdc, derates):
# late = early * 1.05 / 0.95.
set reorder_early_derate 0.95   ;# flow/dmt.sdc, -early on cells and nets
set reorder_late_derate  1.05   ;# flow/dmt.sdc, -late on cells and nets
set reorder_derate_ratio [expr {$reorder_late_derate / $reorder_early_derate}]

# Early arrival at FF and late arrival at SS of a timer pin, in ps.
proc reorder_pin_arrivals {name} {
    set pin [get_pins $name]
    return [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}

# The drivers of a clock leaf net up to the port: buffers, inverters and
# clock gates, leaf first, each as its output pin's timer name.
proc reorder_tree_path {net} {
    set path {}
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL" || $net eq ""} break
        set source [reorder_net_source $net]
        if {$source eq "" || [string match "*dbBTerm*" $source]} break
        set inst [$source getInst]
        set name [string map {\\ ""} [$inst getName]]
        lappend path "$name/[[$source getMTerm] getName]"
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            set net [[$inst findITerm A] getNet]
        }
    }
    return $path
}

# Per flop: leaf net, and early FF and late SS arrival at its clock pin.
# Per leaf net: its path up the tree. Per tree pin: its two arrivals.
set leaf_of    [dict create]
set arrival_of [dict create]
set path_of    [dict create]
dict for {name root} $domain_of {
    set inst [$block findInst $name]
    set leaf [[[$inst findITerm CLK] getNet] getName]
    dict set leaf_of $name $leaf
    dict set arrival_of $name [reorder_pin_arrivals "[string map {\\ ""} $name]/CLK"]
    if {![dict exists $path_of $leaf]} {
        set path [reorder_tree_path [[$inst findITerm CLK] getNet]]
        dict set path_of $leaf $path
        foreach pin $path {
            if {![dict exists $arrival_of $pin]} {
                dict set arrival_of $pin [reorder_pin_arrivals $pin]
            }
        }
    }
}

# The last tree pin that two leaves share, or empty below different roots.
proc reorder_common_pin {leaf_a leaf_b} {
    global path_of
    set other [dict get $path_of $leaf_b]
    foreach pin [dict get $path_of $leaf_a] {
        if {$pin in $other} {
            return $pin
        }
    }
    return ""
}

# Hold skew of a link at one corner (ff or ss), in ps, as the hold check
# sees it: the capture flop's late arrival less the launch flop's early one,
# less the pessimism of their common tree (late less early arrival at the
# last shared pin).
proc reorder_hold_skew {launch capture corner} {
    global leaf_of arrival_of reorder_derate_ratio
    set index [expr {$corner eq "ff" ? 0 : 1}]
    set late_capture [lindex [dict get $arrival_of $capture] $index]
    set early_launch [lindex [dict get $arrival_of $launch] $index]
    if {$corner eq "ff"} {
        set late_capture [expr {$late_capture * $reorder_derate_ratio}]
    } else {
        set early_launch [expr {$early_launch / $reorder_derate_ratio}]
    }
    set common [reorder_common_pin [dict get $leaf_of $launch] [dict get $leaf_of $capture]]
    set pessimism 0.0
    if {$common ne ""} {
        set arrival [lindex [dict get $arrival_of $common] $index]
        set pessimism [expr {$arrival * ($reorder_derate_ratio - 1.0) / ($corner eq "ff" ? 1.0 : $reorder_derate_ratio)}]
    }
    return [expr {$late_capture - $early_launch - $pessimism}]
}

# Hold skew of every link of a chain, in ps, at one corner.
proc reorder_skews {flops corner} {
    set skews {}
    for {set k 1} {$k < [llength $flops]} {incr k} {
        lappend skews [reorder_hold_skew [[lindex $flops [expr {$k - 1}]] getName] \
            [[lindex $flops $k] getName] $corner]
    }
    return $skews
}

# ---------------------------------------------------------------- order

# The flops of a group in nearest-neighbour order from a point.
proc reorder_tour {insts from} {
    set order {}
    set here $from
    while {[llength $insts]} {
        set best ""
        set nearest ""
        foreach inst $insts {
            set distance [reorder_distance $here [reorder_point $inst]]
            if {$nearest eq "" || $distance < $nearest} {
                set best $inst
                set nearest $distance
            }
        }
        lappend order $best
        set here [reorder_point $best]
        set insts [lsearch -all -inline -not -exact $insts $best]
    }
    return $order
}

# One chain's new order from its flops as stitched, its start point (the
# driver before the first scan input) and its end point (the scan_out port).
proc reorder_chain {flops start end} {
    global arrival_of leaf_of reorder_window reorder_tolerance reorder_skew_price

    # Groups by clock leaf net, each with its latest early arrival at FF.
    set members [dict create]
    foreach inst $flops {
        dict lappend members [dict get $leaf_of [$inst getName]] $inst
    }
    set late [dict create]
    foreach {leaf insts} $members {
        set worst ""
        foreach inst $insts {
            set value [lindex [dict get $arrival_of [$inst getName]] 0]
            if {$worst eq "" || $value > $worst} {
                set worst $value
            }
        }
        dict set late $leaf $worst
    }

    set order {}
    set here $start
    set last_leaf ""
    while {[dict size $members] > 0} {
        set values [dict values $late]
        set latest   [tcl::mathfunc::max {*}$values]
        set earliest [tcl::mathfunc::min {*}$values]

        # Once every group left lies within one window, the group nearest to
        # the scan_out port is kept for the end: its output then drives a
        # short wire to the port.
        if {$last_leaf eq "" && [dict size $members] > 1 && $latest - $earliest <= $reorder_window} {
            set nearest ""
            dict for {leaf insts} $members {
                foreach inst $insts {
                    set distance [reorder_distance $end [reorder_point $inst]]
                    if {$nearest eq "" || $distance < $nearest} {
                        set last_leaf $leaf
                        set nearest $distance
                    }
                }
            }
        }
        if {[dict size $members] == 1} {
            # The last group: toured back from the port and turned round, so
            # that its last flop is the one nearest to the port.
            set leaf [lindex [dict keys $members] 0]
            lappend order {*}[lreverse [reorder_tour [dict get $members $leaf] $end]]
            break
        }

        # Entry flop: of the groups within the window below the latest left,
        # the flop of least cost, distance and priced hold skew.
        set previous [expr {[llength $order] ? [[lindex $order end] getName] : ""}]
        set best_leaf ""
        set best_inst ""
        set best_key ""
        dict for {leaf insts} $members {
            if {$leaf eq $last_leaf} continue
            if {[dict get $late $leaf] < $latest - $reorder_window} continue
            foreach inst $insts {
                set distance [expr {$here eq "" ? 0.0 : [reorder_distance $here [reorder_point $inst]]}]
                set excess 0.0
                if {$previous ne ""} {
                    set excess [expr {max(0.0, [reorder_hold_skew $previous [$inst getName] ff] - $reorder_tolerance)}]
                }
                set cost [expr {$distance + $reorder_skew_price * $excess}]
                if {$best_key eq "" || $cost < $best_key} {
                    set best_leaf $leaf
                    set best_inst $inst
                    set best_key $cost
                }
            }
        }
        # The group's flops by nearest neighbour from the entry flop.
        set tour [reorder_tour [dict get $members $best_leaf] [reorder_point $best_inst]]
        lappend order {*}$tour
        set here [reorder_point [lindex $tour end]]
        dict unset members $best_leaf
        dict unset late $best_leaf
    }
    return $order
}

set new_chains {}
set moved_ends 0
for {set index 0} {$index < $chain_count} {incr index} {
    set flops [lindex $chains $index]
    set start_net [[reorder_scan_input [lindex $flops 0]] getNet]
    # Later stages leave the tour and rejoin it after their stage before.
    set leading {}
    foreach inst $flops {
        if {[$inst getName] ni $followers} {
            lappend leading $inst
        }
    }
    set toured [reorder_chain $leading [reorder_source_point $start_net] \
        [reorder_port_point $block "scan_out\[$index\]"]]

    # Each reset synchroniser's later stage right after its stage before.
    set order {}
    foreach inst $toured {
        lappend order $inst
        set name [$inst getName]
        while {[dict exists $follower_of $name]} {
            set next [dict get $follower_of $name]
            lappend order $next
            set name [$next getName]
        }
    }

    # A chain that would end on a synchroniser's first stage ends on the last
    # flop before it that is none and follows no stage, moved to the end.
    set last [expr {[llength $order] - 1}]
    if {[reorder_is_first_stage [lindex $order $last] $domain_of]} {
        for {set other [expr {$last - 1}]} {$other >= 0} {incr other -1} {
            set candidate [lindex $order $other]
            if {![reorder_is_first_stage $candidate $domain_of] && [$candidate getName] ni $followers} break
        }
        if {$other < 0} {
            error "scan_reorder: chain $index holds only synchroniser first stages"
        }
        set end [lindex $order $other]
        set order [concat [lreplace $order $other $other] [list $end]]
        incr moved_ends
    }
    if {[lsort [lmap inst $order {$inst getName}]] ne [lsort [lmap inst $flops {$inst getName}]]} {
        error "scan_reorder: chain $index changed its flops"
    }
    lappend new_chains $order
}

# ---------------------------------------------------------------- figures before

proc reorder_figures {chains limit} {
    global block
    set links 0
    set late_ff 0
    set late_ss 0
    set worst_ff ""
    set wire 0.0
    set index 0
    foreach flops $chains {
        foreach skew [reorder_skews $flops ff] {
            incr links
            if {$skew > $limit} {
                incr late_ff
            }
            if {$worst_ff eq "" || $skew > $worst_ff} {
                set worst_ff $skew
            }
        }
        foreach skew [reorder_skews $flops ss] {
            if {$skew > $limit} {
                incr late_ss
            }
        }
        set start_net [[reorder_scan_input [lindex $flops 0]] getNet]
        set wire [expr {$wire + [reorder_wire [reorder_source_point $start_net] $flops \
            [reorder_port_point $block "scan_out\[$index\]"]]}]
        incr index
    }
    return [list $links $late_ff $late_ss $worst_ff $wire]
}

lassign [reorder_figures $chains $reorder_report] \
    links before_late_ff before_late_ss before_worst before_wire

# ---------------------------------------------------------------- rewiring

# Disconnects every scan input of the chain and wires the new order: the
# first to the net that fed the old first, each next to its predecessor's
# output, the last output to what read the old last one towards scan_out.
set links_moved 0
set buffers_removed 0
for {set index 0} {$index < $chain_count} {incr index} {
    set flops [lindex $chains $index]
    set order [lindex $new_chains $index]

    set old_next [dict create]
    for {set k 0} {$k < [llength $flops] - 1} {incr k} {
        dict set old_next [[lindex $flops $k] getName] [[lindex $flops [expr {$k + 1}]] getName]
    }

    # What reads the old last flop's output towards scan_out: the input of the
    # farthest repeater back from the port whose output goes to the port
    # alone, with an even count of inverters between, so that the port keeps
    # its buffer and its polarity; else the port itself.
    set out_bterm [$block findBTerm "scan_out\[$index\]"]
    set end_sink $out_bterm
    set net [$out_bterm getNet]
    set inverters 0
    while {1} {
        set readers [expr {[llength [$net getBTerms]] + [llength [$net getITerms]] - 1}]
        if {$readers != 1} break
        set source [reorder_net_source $net]
        if {$source eq "" || [string match "*dbBTerm*" $source]} break
        set inst [$source getInst]
        if {![reorder_is_repeater $inst] || [reorder_is_flop $inst]} break
        if {[string match INV* [[$inst getMaster] getName]]} {
            incr inverters
        }
        if {$inverters % 2 == 0} {
            set end_sink [$inst findITerm A]
        }
        set net [[$inst findITerm A] getNet]
    }

    set start_net [[reorder_scan_input [lindex $flops 0]] getNet]
    set old_nets [list [$end_sink getNet]]
    foreach inst $flops {
        set si [reorder_scan_input $inst]
        lappend old_nets [$si getNet]
        $si disconnect
    }
    $end_sink disconnect

    set previous $start_net
    set previous_name ""
    set position 0
    foreach inst $order {
        [reorder_scan_input $inst] connect $previous
        if {$previous_name ne "" && !([dict exists $old_next $previous_name] \
                && [dict get $old_next $previous_name] eq [$inst getName])} {
            incr links_moved
        }
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL" || $net eq ""} {
            set net [odb::dbNet_create $block "scan_reorder_${index}_$position"]
            $output connect $net
        }
        set previous $net
        set previous_name [$inst getName]
        incr position
    }
    $end_sink connect $previous

    foreach net [lsort -unique $old_nets] {
        if {$net ne $start_net} {
            incr buffers_removed [reorder_sweep $net]
        }
    }
}

if {[info exists ::env(DMT_REORDER_CASE)] && $::env(DMT_REORDER_CASE) ne ""} {
    source $::env(DMT_REORDER_CASE)
}

# ---------------------------------------------------------------- trace

# Every chain traced again from its ports must hold the planned order.
for {set index 0} {$index < $chain_count} {incr index} {
    set traced [lmap inst [reorder_trace $block $index] {$inst getName}]
    set planned [lmap inst [lindex $new_chains $index] {$inst getName}]
    if {$traced ne $planned} {
        error "scan_reorder: chain $index traces [llength $traced] flops, not the [llength $planned] as ordered"
    }
    if {[reorder_is_first_stage [lindex $new_chains $index end] $domain_of]} {
        error "scan_reorder: chain $index ends on a synchroniser's first stage"
    }
}

# Every reset synchroniser's later stage right after its stage before.
set pairs_adjacent 0
dict for {before after} $follower_of {
    set previous ""
    foreach traced $new_chains {
        set position [lsearch -exact $traced $after]
        if {$position > 0} {
            set previous [[lindex $traced [expr {$position - 1}]] getName]
        }
    }
    if {$previous ne $before} {
        error "scan_reorder: [$after getName] follows '$previous' on its chain, not its stage before $before"
    }
    incr pairs_adjacent
}

lassign [reorder_figures $new_chains $reorder_report] \
    links after_late_ff after_late_ss after_worst after_wire

stage_figure scan_reorder_chains $chain_count count
stage_figure scan_reorder_muxed_flops $muxed_flops count
stage_figure scan_reorder_sync_pairs $pairs_adjacent count
stage_figure scan_reorder_links $links count
stage_figure scan_reorder_links_moved $links_moved count
stage_figure scan_reorder_ends_moved $moved_ends count
stage_figure scan_reorder_buffers_removed $buffers_removed count
stage_figure scan_late_links_ff_before [format %d $before_late_ff] count
stage_figure scan_late_links_ff_after [format %d $after_late_ff] count
stage_figure scan_late_links_ss_before [format %d $before_late_ss] count
stage_figure scan_late_links_ss_after [format %d $after_late_ss] count
stage_figure scan_worst_late_ff_before_ps [format %.1f $before_worst] ps
stage_figure scan_worst_late_ff_after_ps [format %.1f $after_worst] ps
stage_figure scan_wire_before_um [format %.0f $before_wire] um
stage_figure scan_wire_after_um [format %.0f $after_wire] um
