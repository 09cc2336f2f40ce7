# Designed trunk of clk (specification, Clock tree), sourced by the cts stage
# when flow/dmt/clock.tcl sets clock_trunk: placed buffers from the clk port
# north, then west to the centroid of the port's loads, and one tap a
# quadrant at the centroid of that quadrant's loads. The trunk's nets take a
# rule of double width and spacing on M6 and M7; the tree builder then puts
# a root buffer at the port and builds below the taps.

set dbu [$block getDbUnitsPerMicron]
set db  [ord::get_db]
set trunk_cell [$db findMaster $clock_trunk_buffer]

# ---------------------------------------------------------------- loads

set root_net [[$block findBTerm clk] getNet]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {[$port_box yMax] + round($macro_halo * $dbu)}]

set loads {}
set sum_x 0.0
set sum_y 0.0
foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend loads [list $iterm $x $y]
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
}
set centre_x [expr {round($sum_x / [llength $loads])}]
set centre_y [expr {round($sum_y / [llength $loads])}]
foreach entry $loads {
    [lindex $entry 0] disconnect
}

# ---------------------------------------------------------------- trunk

# A buffer every clock_trunk_step along the way, and one at the centroid.
set step [expr {round($clock_trunk_step * $dbu)}]
set points {}
for {set y $port_y} {$y < $centre_y} {incr y $step} {
    lappend points [list $port_x $y]
}
for {set x $port_x} {$x > $centre_x} {incr x -$step} {
    lappend points [list $x $centre_y]
}
lappend points [list $centre_x $centre_y]

# One cell driving a new net from a net, placed at a point.
proc clock_cell {block master name net x y} {
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set out [odb::dbNet_create $block $name]
    $out setSigType CLOCK
    [$inst findITerm Y] connect $out
    return [list $inst $out]
}

set trunk_cells {}
set trunk_nets {}
set net $root_net
set index 0
foreach point $points {
    lassign $point x y
    lassign [clock_cell $block $trunk_cell "clock_trunk_$index" $net $x $y] inst net
    lappend trunk_cells $inst
    lappend trunk_nets $net
    incr index
}

# ---------------------------------------------------------------- taps

# Quadrants about the centroid: 0 southwest, 1 southeast, 2 northwest,
# 3 northeast.
set quadrants [dict create]
foreach entry $loads {
    lassign $entry iterm x y
    set quadrant [expr {($x >= $centre_x ? 1 : 0) + ($y >= $centre_y ? 2 : 0)}]
    dict lappend quadrants $quadrant $entry
}
set tap_nets {}
foreach quadrant [lsort [dict keys $quadrants]] {
    set members [dict get $quadrants $quadrant]
    set sum_x 0.0
    set sum_y 0.0
    foreach entry $members {
        set sum_x [expr {$sum_x + [lindex $entry 1]}]
        set sum_y [expr {$sum_y + [lindex $entry 2]}]
    }
    set x [expr {round($sum_x / [llength $members])}]
    set y [expr {round($sum_y / [llength $members])}]
    lassign [clock_cell $block $trunk_cell "clock_tap_$quadrant" $net $x $y] tap tap_net
    foreach entry $members {
        [lindex $entry 0] connect $tap_net
    }
    lappend trunk_cells $tap
    lappend tap_nets [$tap_net getName]
    puts [format "clock tap %d: %5d loads at %7.1f %7.1f um" $quadrant [llength $members] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
detailed_placement

# ---------------------------------------------------------------- rule

create_ndr -name clock_trunk -width *2 -spacing *2
set trunk_names {}
foreach trunk_net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$trunk_net getName]
    lappend trunk_names [$trunk_net getName]
}
set_net_routing -layers $clock_trunk_layers [get_nets $trunk_names]

# Kept as built by the tree builder and the repairs.
foreach inst $trunk_cells {
    $inst setDoNotTouch 1
}
foreach trunk_net $trunk_nets {
    $trunk_net setDoNotTouch 1
}

stage_figure clock_trunk_buffers [llength $trunk_nets] count
stage_figure clock_taps [llength $tap_nets] count
