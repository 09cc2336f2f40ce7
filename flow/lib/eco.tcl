# Stage eco: the routed design's last misses, repaired on extracted wires,
# and the router's last markers routed again. It runs on the route stage's
# database, before fillers; a design with nothing to mend passes through
# with its wires unchanged.
#
#   1. markers   nets that the route stage's check names in a marker lose
#                their wires and are routed again, with their guides
#   2. timing    hold at FF and setup at SS repaired on extracted wires,
#                each round routed and extracted again
#   3. check     the finishing pass and the router's own count of markers

set ::clock_tree_built 1
source [file dirname [info script]]/open_corners.tcl

set block [ord::get_db_block]
set route_reports $::env(DMT_ROUTE_REPORTS)

# ---------------------------------------------------------------- markers

# Signal nets named in the route stage's last check. A marker at a macro's
# pin (the lane's register files' M4 pins, between the macro's own supply
# shapes) stays where the router first put the wire; routed again from new
# guides, the net reaches the pin another way.
proc marker_nets {file} {
    set names {}
    if {![file exists $file]} {
        error "eco: no router check report $file"
    }
    set text [open $file]
    while {[gets $text line] >= 0} {
        if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} continue
        foreach source [split $sources] {
            if {[regexp {^net:(.+)$} $source -> name]} {
                if {$name ni {VDD VSS} && $name ni $names} {
                    lappend names $name
                }
            }
        }
    }
    close $text
    return $names
}

set rerouted {}
foreach name [marker_nets $route_reports/drc_check.rpt] {
    set net [$block findNet [string map {\\ {}} $name]]
    if {$net eq "NULL" || $net eq ""} {
        error "eco: marker net $name is not in the design"
    }
    lappend rerouted $net
}
stage_figure eco_marker_nets [llength $rerouted] count

if {[llength $rerouted] > 0} {
    global_route -start_incremental
    foreach net $rerouted {
        set wire [$net getWire]
        if {$wire ne "NULL" && $wire ne ""} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $reports/drc_markers.rpt -skip_antennas -verbose 1
}

# ---------------------------------------------------------------- timing

# Hold at FF aims at eco_hold_margin on extracted wires. Sign-off's timer
# read hold on the input ports' paths up to 7 ps worse than the flow's
# extraction (l1_rsp_data[382] to u_miss.fill_data[382]: +6.0 ps in the
# final stage, -0.96 ps in sign-off; layout of 07d8fb8), so the margin is
# that difference and 3 ps more.
set eco_hold_margin 10   ;# ps
set eco_setup_margin 0   ;# ps
set eco_rounds 3         ;# rounds of repair; each routes and extracts again

# Slack before the repair, on extracted wires.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
# Input ports' hold is timed eco_port_hold_margin earlier than the
# constraints say while the ECO repairs. A port's budget counts from a
# reference register's clock (flow/dmt.sdc, at_mean_arrival), whose tree
# shares the trunk with the capturing flop; sign-off's timer takes no
# reconvergence credit between the two at 5% derates, the flow's does. On
# l1_rsp_data[334] to u_miss.fill_data[334] the final stage read +10.1 ps
# of hold at FF and sign-off -4.7 ps (layout of 61e9d82); paths between
# registers agreed within a few ps (sign-off +10.9 ps worst).
set eco_port_hold_margin 20   ;# ps
foreach name {link_inputs l1_inputs clk_scan_in reg_inputs rclk_scan_in outside_clk outside_rclk} {
    if {![info exists ::$name]} {
        error "eco: the constraints define no $name"
    }
}
set port_groups [list \
    $::link_inputs  $::outside_clk \
    $::l1_inputs    $::outside_clk \
    $::clk_scan_in  $::outside_clk \
    $::reg_inputs   $::outside_rclk \
    $::rclk_scan_in $::outside_rclk]
foreach {ports outside} $port_groups {
    set_input_delay {*}$outside -min [expr {-$eco_port_hold_margin}] $ports
}

stage_figure eco_setup_slack_ss_before_ps [corner_slack ss max] ps
stage_figure eco_hold_slack_ff_before_ps  [corner_slack ff min] ps

# The kit's hold buffers alone, as in every hold repair of the flow
# (flow/dmt/clock.tcl, hold_cells).
unset_dont_use $hold_cells
repair_routed_timing \
    -rounds       $eco_rounds \
    -hold_margin  $eco_hold_margin \
    -setup_margin $eco_setup_margin \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
    -hold_args    [list -max_buffer_percent $hold_buffer_percent] \
    -skip_antennas
set_dont_use $hold_cells

# The constraints' own input budgets again, for the stage's reports.
foreach {ports outside} $port_groups {
    set_input_delay {*}$outside -min 0 $ports
}

# ---------------------------------------------------------------- check

set unmended [finish_route]
stage_figure eco_finish_route_remaining $unmended count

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
