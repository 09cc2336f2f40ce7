# Designed trunk of clk (specification, Clock tree), sourced by the cts stage
# when flow/dmt/clock.tcl sets clock_trunk:
#
#   trunk    placed buffers from the clk port north, then west, to the
#            centroid of the port's loads, one every clock_trunk_step
#   branches a tree of buffers from the centroid: each level splits its
#            loads into clock_trunk_branches parts of equal weight, and a
#            buffer stands at each part's centroid; the last level's
#            buffers are the taps
#   rule     the trunk's and the branches' nets take a rule of
#            clock_trunk_width times the layers' width and
#            clock_trunk_spacing times their spacing, on clock_trunk_layers
#
# A load's weight is the count of clock pins behind it: one for a flop, the
# clock pins below its output for a clock gate or a macro's clock buffer. Equal
# weights give the taps subtrees of equal size, and so of equal depth below
# them. The tree builder keeps the trunk (dont_touch), puts a root buffer at
# the port and builds below the taps.

set dbu [$block getDbUnitsPerMicron]
set db  [ord::get_db]
set trunk_cell [$db findMaster $clock_trunk_buffer]
set tap_cell   [$db findMaster $clock_tap_buffer]

# ---------------------------------------------------------------- loads

set root_net [[$block findBTerm clk] getNet]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {[$port_box yMax] + round($macro_halo * $dbu)}]

# Clock pins behind one load of the port: the flops and macro pins that
# its output net reaches, through any clock gates and buffers below it,
# else one (a flop). A gate can drive further gates (the setup unit's
# pipeline gate drives the inferred gates of its registers), and counting
# those as one pin each left a tap with 2,554 clock pins more than its
# weight on the layout of 16b3362. Before the tree the gates' nets are not
# yet marked as clock nets, so the cell decides.
proc clock_load_weight {iterm {depth 0}} {
    set inst [$iterm getInst]
    if {$depth > 8 || (![string match {ICG*} [[$inst getMaster] getName]] && ![string match {BUF*} [[$inst getMaster] getName]])} {
        return 1
    }
    foreach out [$inst getITerms] {
        if {![$out isOutputSignal]} continue
        set net [$out getNet]
        if {$net eq "NULL" || $net eq ""} continue
        set pins 0
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} {
                incr pins [clock_load_weight $load [expr {$depth + 1}]]
            }
        }
        return [expr {max($pins, 1)}]
    }
    return 1
}

# Each load as {iterm x y weight}, at its pin.
set loads {}
foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    lappend loads [list $iterm $x $y [clock_load_weight $iterm]]
}
foreach entry $loads {
    [lindex $entry 0] disconnect
}

# Weighted centroid of a list of loads, as {x y}.
proc clock_centroid {members} {
    set sum_x 0.0
    set sum_y 0.0
    set sum_w 0.0
    foreach entry $members {
        lassign $entry iterm x y weight
        set sum_x [expr {$sum_x + $weight * $x}]
        set sum_y [expr {$sum_y + $weight * $y}]
        set sum_w [expr {$sum_w + $weight}]
    }
    return [list [expr {round($sum_x / $sum_w)}] [expr {round($sum_y / $sum_w)}]]
}

# Splits loads in two of equal weight across the axis of the larger spread.
# A heavy load (a clock gate or macro buffer with over a twentieth of the
# weight behind it) cannot be cut; it goes to the side of the weighted
# median where it lies, and the light loads, in order along the axis, fill
# each side up to half the weight. Cutting the sorted list once would leave
# up to half a heavy load's weight of imbalance at each level, which put the
# four taps 28% apart.
proc clock_bisect {members} {
    set xs [lmap entry $members {lindex $entry 1}]
    set ys [lmap entry $members {lindex $entry 2}]
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$span_x >= $span_y ? 1 : 2}]
    set sorted [lsort -integer -index $axis $members]
    set total 0.0
    foreach entry $sorted {
        set total [expr {$total + [lindex $entry 3]}]
    }

    # Weighted median along the axis.
    set running 0.0
    set median [lindex $sorted end $axis]
    foreach entry $sorted {
        set running [expr {$running + [lindex $entry 3]}]
        if {$running >= $total / 2.0} {
            set median [lindex $entry $axis]
            break
        }
    }

    # Heavy loads to the side of the median where they lie.
    set heavy_limit [expr {$total / 20.0}]
    set low_heavy {}
    set high_heavy {}
    set light {}
    set low_weight 0.0
    foreach entry $sorted {
        set weight [lindex $entry 3]
        if {$weight <= $heavy_limit} {
            lappend light $entry
        } elseif {[lindex $entry $axis] <= $median} {
            lappend low_heavy $entry
            set low_weight [expr {$low_weight + $weight}]
        } else {
            lappend high_heavy $entry
        }
    }

    # Light loads in axis order fill the low side up to half the weight;
    # the cut is the one nearest half.
    set running $low_weight
    set cut 0
    set best_cut 0
    set best_gap [expr {abs($running - $total / 2.0)}]
    foreach entry $light {
        set running [expr {$running + [lindex $entry 3]}]
        incr cut
        set gap [expr {abs($running - $total / 2.0)}]
        if {$gap < $best_gap} {
            set best_gap $gap
            set best_cut $cut
        }
        if {$running >= $total / 2.0} break
    }
    set low  [concat $low_heavy [lrange $light 0 [expr {$best_cut - 1}]]]
    set high [concat [lrange $light $best_cut end] $high_heavy]
    return [list $low $high]
}

# Splits loads into parts (a power of two) of equal weight.
proc clock_split {members parts} {
    set groups [list $members]
    while {[llength $groups] < $parts} {
        set next {}
        foreach group $groups {
            lappend next {*}[clock_bisect $group]
        }
        set groups $next
    }
    return $groups
}

# One cell driving a new net from a net, placed at a point. The net's name
# differs from the cell's: sign-off's timer reads a SPEF node NAME:N of a net
# that shares its name with a cell as pin N of that cell, and drops the
# node, so that the net's wire goes untimed (Clock tree, Trunk).
proc clock_cell {block master name net_name net x y} {
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set out [odb::dbNet_create $block $net_name]
    $out setSigType CLOCK
    [$inst findITerm Y] connect $out
    return [list $inst $out]
}

# ---------------------------------------------------------------- trunk

lassign [clock_centroid $loads] centre_x centre_y

# A buffer every clock_trunk_step along the way, and one at the centroid.
set step [expr {round($clock_trunk_step * $dbu)}]
set points {}
for {set y $port_y} {$y < $centre_y} {incr y $step} {
    lappend points [list $port_x $y]
}
for {set x [expr {$port_x - $step}]} {$x > $centre_x} {incr x -$step} {
    lappend points [list $x $centre_y]
}
lappend points [list $centre_x $centre_y]

set trunk_cells {}
set trunk_nets {}
set net $root_net
set index 0
foreach point $points {
    lassign $point x y
    lassign [clock_cell $block $trunk_cell "clock_trunk_$index" "clk_trunk_$index" $net $x $y] inst net
    lappend trunk_cells $inst
    lappend trunk_nets $net
    incr index
}

# ---------------------------------------------------------------- branches

# Level by level: every part of the level above splits into the level's
# fanout, and each new part gets a buffer at its centroid, driven by its
# parent's net. The last level's buffers are the taps, which the tree
# builder builds below. The taps are cells clock_tap_N on nets
# clk_trunk_tapN, by which later scripts group the sinks; the levels above
# them are cells clock_branch_L_N on nets clk_trunk_branch_L_N.
set parts [list [list $net $loads]]
set levels [llength $clock_trunk_branches]
set level 0
foreach fanout $clock_trunk_branches {
    incr level
    set master [expr {$level == $levels ? $tap_cell : $trunk_cell}]
    set next {}
    set index 0
    foreach part $parts {
        lassign $part parent members
        foreach group [clock_split $members $fanout] {
            lassign [clock_centroid $group] x y
            if {$level == $levels} {
                set cell_name "clock_tap_$index"
                set net_name  "clk_trunk_tap$index"
            } else {
                set cell_name "clock_branch_${level}_$index"
                set net_name  "clk_trunk_branch_${level}_$index"
            }
            lassign [clock_cell $block $master $cell_name $net_name $parent $x $y] inst out
            lappend trunk_cells $inst
            lappend trunk_nets $out
            lappend next [list $out $group]
            incr index
        }
    }
    set parts $next
}

set tap_nets {}
set index 0
foreach part $parts {
    lassign $part tap_net members
    foreach entry $members {
        [lindex $entry 0] connect $tap_net
    }
    lappend tap_nets $tap_net
    lassign [clock_centroid $members] x y
    puts [format "clock tap %d: %5d loads at %7.1f %7.1f um" $index \
        [llength $members] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    incr index
}

# Bad case of the check below (tests/cases/trunk/), sourced where
# DMT_TRUNK_CASE names it.
if {[info exists ::env(DMT_TRUNK_CASE)] && $::env(DMT_TRUNK_CASE) ne ""} {
    puts "case: $::env(DMT_TRUNK_CASE)"
    source $::env(DMT_TRUNK_CASE)
}

# ---------------------------------------------------------------- check

# The trunk as wired, read back from the database: the port drives the first
# trunk buffer alone; the taps are the nets named clk_trunk_tapN, between
# clock_tap_least and clock_tap_most of them; every load of the port hangs on
# one tap; the taps' clock pins differ by at most clock_tap_spread percent of
# their mean, so that the subtrees below them come out of equal depth; and no
# trunk net bears a cell's name, whose wire sign-off's timer would drop (see
# clock_cell). Any miss stops the stage.
set faults {}
set tap_nets {}
set named_nets {}
foreach net [$block getNets] {
    if {[string match clk_trunk_* [$net getName]]} {
        lappend named_nets $net
    }
    if {[regexp {^clk_trunk_tap[0-9]+$} [$net getName]]} {
        lappend tap_nets $net
    }
}
if {[llength $tap_nets] < $clock_tap_least || [llength $tap_nets] > $clock_tap_most} {
    lappend faults "[llength $tap_nets] tap nets clk_trunk_tapN, not $clock_tap_least to $clock_tap_most"
}
foreach net [concat $trunk_nets $named_nets] {
    set clash [$block findInst [$net getName]]
    if {$clash ne "NULL" && $clash ne ""} {
        lappend faults "the trunk net [$net getName] bears a cell's name"
    }
}
set port_loads {}
foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lappend port_loads [[$iterm getInst] getName]
}
if {$port_loads ne [list [[lindex $trunk_cells 0] getName]]} {
    lappend faults "the clk port drives [llength $port_loads] pins, not the first trunk buffer alone"
}
set on_taps 0
set weights {}
foreach tap_net $tap_nets {
    set weight 0
    foreach iterm [$tap_net getITerms] {
        if {[$iterm isOutputSignal]} continue
        incr on_taps
        incr weight [clock_load_weight $iterm]
    }
    lappend weights $weight
}
if {$on_taps != [llength $loads]} {
    lappend faults "$on_taps of the port's [llength $loads] loads hang on a tap"
}
if {![llength $weights]} {
    lappend weights 0
}
set mean [expr {max(1.0, double([tcl::mathop::+ {*}$weights]) / [llength $weights])}]
set spread [expr {100.0 * ([tcl::mathfunc::max {*}$weights] - [tcl::mathfunc::min {*}$weights]) / $mean}]
puts [format "clock taps: clock pins %s, spread %.1f%% of the mean" [join $weights " "] $spread]
if {$spread > $clock_tap_spread} {
    lappend faults [format "the taps' clock pins spread %.1f%% of their mean, over %.1f%%" $spread $clock_tap_spread]
}
foreach fault $faults {
    puts "clock trunk: $fault"
}
if {[llength $faults]} {
    error "clock trunk: [llength $faults] faults in the trunk as wired"
}
detailed_placement

# ---------------------------------------------------------------- rule

# The tap nets stay on the default rule: the tree builder routes below them.
# The width is a multiple of each layer's own, which the layers' tables of
# widths hold; the router writes other widths as taper, at the least width.
create_ndr -name clock_trunk -width *$clock_trunk_width -spacing *$clock_trunk_spacing
set trunk_names {}
foreach trunk_net $trunk_nets {
    if {$trunk_net in $tap_nets} continue
    assign_ndr -ndr clock_trunk -net [$trunk_net getName]
    lappend trunk_names [$trunk_net getName]
}
set_net_routing -layers $clock_trunk_layers [get_nets $trunk_names]

# Kept as built by the tree builder and the repairs.
foreach inst $trunk_cells {
    $inst setDoNotTouch 1
}
foreach trunk_net $trunk_nets {
    if {$trunk_net in $tap_nets} continue
    $trunk_net setDoNotTouch 1
}

stage_figure clock_trunk_buffers [llength $trunk_cells] count
stage_figure clock_taps [llength $tap_nets] count
