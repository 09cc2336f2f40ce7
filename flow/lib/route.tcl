# Stage route: global route, repair of limits, setup and hold on the global
# routes, then detailed route. The figures at global route (edges over the
# cut capacity, slack at both corners) judge the design before detailed
# routing; the router's violations judge it after.

set ::clock_tree_built 1
source [file dirname [info script]]/open_corners.tcl

set block [ord::get_db_block]

# The router writes its congestion report only where usage passes the
# adjusted capacity: one marker a gcell edge. Whether those edges still have
# free tracks, the router tells in its log (GRT-9010).
proc overflow_count {file} {
    set count 0
    if {![file exists $file]} {
        return 0
    }
    set text [open $file]
    while {[gets $text line] >= 0} {
        if {[string match "violation type*" $line]} {
            incr count
        }
    }
    close $text
    return $count
}

# ---------------------------------------------------------------- global route

# A tenth of each signal layer's tracks is left to detailed routing's vias
# and pin access. The platform's quarter left 679 gcell edges over the cut
# capacity at the bank channels' mouths, a tenth 8, a twentieth 4, all with
# free tracks (CTS database of 14f8ad0's placement).
set capacity_cut 0.10
set_global_routing_layer_adjustment $signal_layers $capacity_cut

# Beside and over the lane's macros, where the pins crowd their channels,
# global routing keeps through-wires away: the first detailed route left
# 1,441 markers, nine in ten in the lane's macro row and its channels.
set dbu [$block getDbUnitsPerMicron]
set macro_reach   $macro_halo   ;# um past each macro's edge
set macro_cut     0.40          ;# share of the tracks taken away there
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![string match "g_lane*" [$inst getName]]} continue
    set box [$inst getBBox]
    set region [list \
        [expr {[$box xMin] / double($dbu) - $macro_reach}] [expr {[$box yMin] / double($dbu) - $macro_reach}] \
        [expr {[$box xMax] / double($dbu) + $macro_reach}] [expr {[$box yMax] / double($dbu) + $macro_reach}]]
    foreach layer {M4 M5 M6} {
        set_global_routing_region_adjustment $region -layer $layer -adjustment $macro_cut
    }
}

file delete -force $reports/congestion.rpt $reports/congestion_repaired.rpt
global_route -allow_congestion -congestion_iterations 100 \
    -congestion_report_file $reports/congestion.rpt
stage_figure grt_edges_over_cut_capacity [overflow_count $reports/congestion.rpt] count

estimate_parasitics -global_routing
stage_figure grt_setup_slack_ss_ps [corner_slack ss max] ps
stage_figure grt_hold_slack_ff_ps  [corner_slack ff min] ps

# ---------------------------------------------------------------- repair

# Slew and capacitance on the routed lengths, then setup at SS and hold at
# FF; the moved cells are made legal and their nets routed again. The tree
# stays as built: evening it out on the global routes made its skew worse in
# every round tried (91 to 108 ps by the builder's measure, placed design of
# 48bab71), and each round was undone.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt

estimate_parasitics -global_routing

# Legal places and new routes for the repair's cells move wires that hold
# repair counted on: hold at FF went from +8.0 ps at repair to -14.9 ps on
# the new routes, and -1.6 ps once extracted (placement at density 0.60).
# Further rounds of hold repair on the new routes take that up.
set hold_rounds_most 2
set hold_rounds 0
while {$hold_rounds < $hold_rounds_most && [corner_slack ff min] < $hold_margin} {
    global_route -start_incremental
    repair_hold
    detailed_placement
    global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt
    estimate_parasitics -global_routing
    incr hold_rounds
}
stage_figure grt_hold_rounds $hold_rounds count

stage_figure grt_repaired_setup_slack_ss_ps [corner_slack ss max] ps
stage_figure grt_repaired_hold_slack_ff_ps  [corner_slack ff min] ps

stage_figure grt_repaired_edges_over_cut_capacity [overflow_count $reports/congestion_repaired.rpt] count

# ---------------------------------------------------------------- detailed route

# ASAP7 has no antenna rules, so the router's antenna cure has nothing to do.
# The time limit bounds a route that does not close; its violations remain
# in the report and fail the final check.
set route_time_limit 3600   ;# s of wall time
detailed_route \
    -output_drc         $reports/drc.rpt \
    -droute_time_limit  $route_time_limit \
    -skip_antennas \
    -verbose 1

# The router leaves rings on some clock leaf nets, where a flop's M1 clock
# pin and its wire close a loop (9 wiring faults on the reordered scan
# chains' layout); the finishing pass opens them and mends any marker left.
set unmended [finish_route]
stage_figure finish_route_remaining $unmended count

# The router's own count of what remains, on the finished wires: one
# marker a violation in its report.
detailed_route -check_only -output_drc $reports/drc_check.rpt
set violations 0
set text [open $reports/drc_check.rpt]
while {[gets $text line] >= 0} {
    if {[string match "violation type*" $line]} {
        incr violations
    }
}
close $text
stage_figure router_violations $violations count

# ---------------------------------------------------------------- reports

source [file dirname [info script]]/stage_reports.tcl

write_db $stage_out
