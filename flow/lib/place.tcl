# Stage place: port buffers, timing-driven global placement, electrical
# repair and legal placement, timed at SS in functional mode with the scan
# flops, clock gates, 5% on-chip variation and the clock uncertainty of the
# constraints. Writes the placed database, a DEF for sign-off and the reports.

source [file dirname [info script]]/open.tcl

set block [ord::get_db_block]

# Each port that switches gets a buffer at the edge (sign-off, electrical);
# scan_en, under case analysis, has the root of its tree (scan_stitch.tcl).
buffer_ports

global_placement -timing_driven -density $place_density -random_seed $place_seed

# Slew, capacitance and fanout at SS, with wires estimated from places.
# Long wires get repeaters: the fill bus spans the four banks.
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length

# Setup at SS: sizing, buffering and Vt swaps on the failing paths, before
# the cells are made legal.
repair_timing -setup -repair_tns $repair_tns

# Buffers that the repairs put inside a unit's region join its group: the
# legaliser keeps other cells out of a region and would move them far.
set regions {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend regions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex [$region getGroups] 0]]
    }
}
set joined 0
foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" && [$inst getGroup] ne ""} continue
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
    lassign [$inst getLocation] x y
    foreach region $regions {
        lassign $region x0 y0 x1 y1 group
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            $group addInst $inst
            incr joined
            break
        }
    }
}
stage_figure cells_joining_regions $joined count

detailed_placement

# Legalising moves some cells far (into free rows past the regions and
# macros): a second round of repair on the legal places, then legal again.
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
repair_timing -setup -repair_tns $repair_tns
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ---------------------------------------------------------------- reports

report_worst_slack -max -digits 1 > $reports/worst_slack.txt
report_tns -digits 1 >> $reports/worst_slack.txt
report_checks -path_delay max -group_path_count 40 -sort_by_slack -format end -digits 1 > $reports/endpoints.txt
report_checks -path_delay max -group_path_count 3 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/paths.txt
report_design_area > $reports/area.txt

# Worst setup slack and failing endpoints by unit, from every endpoint.
report_checks -path_delay max -group_path_count 1000000 -format end -digits 1 > $reports/endpoints_all.txt
set worst [dict create]
set failing [dict create]
set text [open $reports/endpoints_all.txt]
while {[gets $text line] >= 0} {
    if {![regexp {^(\S+)/\S+ \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+)} $line -> endpoint slack]} continue
    # The unit is the first part of the name (g_lane[0], u_setup); ports and
    # the repair's own cells count as top.
    set parts [split $endpoint .]
    set unit top
    if {[llength $parts] > 1} {
        set unit [lindex $parts 0]
    }
    if {![dict exists $worst $unit] || $slack < [dict get $worst $unit]} {
        dict set worst $unit $slack
    }
    if {$slack < 0} {
        dict incr failing $unit
    }
}
close $text
set summary [open $reports/slack_by_unit.txt w]
puts $summary [format "%-18s %12s %10s" unit "worst (ps)" failing]
foreach unit [lsort [dict keys $worst]] {
    puts $summary [format "%-18s %12.1f %10d" $unit [dict get $worst $unit] \
        [expr {[dict exists $failing $unit] ? [dict get $failing $unit] : 0}]]
}
close $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt

stage_figure setup_worst_slack_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps
stage_figure setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps

# Cells, taps and macros over the core.
set cell_area 0.0
set macro_area_placed 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set macro_area_placed [expr {$macro_area_placed + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
stage_figure placed_cells $cells count
stage_figure cell_area_um2 [format %.1f $cell_area] um2
stage_figure utilization_pct [format %.1f [expr {100.0 * ($cell_area + $macro_area_placed) / ($core_width * $core_height)}]] %


write_db $stage_out
write_def [file rootname $stage_out].def

# ---------------------------------------------------------------- congestion

# A global route of the placed design estimates the congestion; its guides
# are not kept.
global_route -allow_congestion -congestion_iterations 20 -verbose \
    -congestion_report_file $reports/congestion.rpt
