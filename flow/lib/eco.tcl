# Stage eco: the routed design's last misses, repaired on extracted wires,
# and the router's last markers routed again. It runs on the route stage's
# database, before fillers; a design with nothing to mend passes through
# with its wires unchanged.
#
#   1. markers   nets that the route stage's check names in a marker lose
#                their wires and are routed again, with their guides
#   2. clock     the tree builder's root buffer at the port taken out, and
#                the earliest clock pins delayed until every clk pin lies
#                within eco_clock_skew of the latest at SS
#   3. timing    hold at FF and setup at SS repaired on extracted wires,
#                each round routed and extracted again
#   4. check     the finishing pass and the router's own count of markers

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

# ---------------------------------------------------------------- clock

# The clock targets are 380 ps of insertion and 60 ps of skew over every
# flop and SRAM clock pin (specification, Clock tree). On the routed layout
# of 3da98b9 the clock report read 316.3 to 381.4 ps at SS: the latest pins
# lie below tap 1, five buffer levels and a clock gate from its tap, and
# the earliest are small clock gates' groups below taps 2 and 3, which the
# tree builder balanced on estimated wires and which came out 25 ps earlier
# on extracted ones.
#
# Insertion: the tree builder puts a BUFx24 at the clk port, which drives
# the trunk's first BUFx24 a micron away and adds 25 ps to every pin. The
# trunk's first buffer takes the port's net instead.
set eco_clock_skew    52   ;# ps: pins earlier than the latest less this are delayed
set eco_clock_rounds  4    ;# rounds of measure, delay, route
set eco_clock_buffer  BUFx6f_ASAP7_75t_SL
set eco_clock_delay   18   ;# ps: about one such buffer at SS, driving one pin

proc eco_reroute {nets} {
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL" && $wire ne ""} {
            odb::dbWire_destroy $wire
        }
    }
}

set root_removed 0
set port_net [[$block findBTerm clk] getNet]
foreach iterm [$port_net getITerms] {
    set root [$iterm getInst]
    if {[[$root getMaster] getName] ne $clock_root_buffer} continue
    set root_out [[$root findITerm Y] getNet]
    set loads {}
    foreach load [$root_out getITerms] {
        if {[$load isInputSignal]} {
            lappend loads $load
        }
    }
    if {[llength $loads] != 1 || ![string match clock_trunk_* [[[lindex $loads 0] getInst] getName]]} {
        error "eco: the port's buffer [$root getName] drives more than the trunk"
    }
    global_route -start_incremental
    set trunk [[lindex $loads 0] getInst]
    set trunk_kept [$trunk isDoNotTouch]
    $trunk setDoNotTouch 0
    $root setDoNotTouch 0
    $port_net setDoNotTouch 0
    $root_out setDoNotTouch 0
    [lindex $loads 0] disconnect
    [lindex $loads 0] connect $port_net
    $trunk setDoNotTouch $trunk_kept
    eco_reroute [list $port_net $root_out]
    odb::dbInst_destroy $root
    odb::dbNet_destroy $root_out
    global_route -end_incremental
    detailed_route -output_drc $reports/drc_root.rpt -skip_antennas -verbose 0
    incr root_removed
    break
}
stage_figure eco_clock_root_removed $root_removed count

# Slew at the clock pins: at most 60 ps at every register's clock pin at
# the typical corner (specification, Clock tree). The tree builder can
# leave a leaf buffer with a lone far sink: on the routed layout of
# 39dd81c, the leaf buffer below u_row_b's clock gate drove
# held_row[0] 84 um away, and sign-off's clocks check read 69.2 ps at its
# pin at TT. The wire's share of a slew does not fall with the corner, so
# it is measured at SS: where a clk pin's slew exceeds its driver's by
# more than eco_clock_wire_slew, the driver's far pins get a buffer midway
# between the driver and their centre. That layout had one such pin (29.7
# ps over its driver); every other pin stayed within 12 ps of its driver.
# The buffer goes in before the skew rounds, which then balance against its
# delay: put in after them on the layout of a7f1e65, it made its pin the
# latest by 14 ps and the skew 65.8 ps at SS.
set dbu [$block getDbUnitsPerMicron]
set eco_clock_wire_slew 15   ;# ps at SS, the wire's share of a clk pin's slew

proc eco_pin_slew {pin} {
    return [get_property $pin slew_max]
}

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set slew_groups [dict create]
foreach pin [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "is_clock == 1"] {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} continue
    set wire_slew [expr {[eco_pin_slew $pin] - [eco_pin_slew $driver]}]
    if {$wire_slew <= $eco_clock_wire_slew} continue
    puts [format "eco: clock pin %s: %.1f ps of slew over its driver %s" \
        [get_full_name $pin] $wire_slew [get_full_name $driver]]
    dict lappend slew_groups [get_full_name $driver] [get_full_name $pin]
}

set slew_buffers 0
if {[dict size $slew_groups] > 0} {
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    global_route -start_incremental
    dict for {driver_name pins} $slew_groups {
        set driver [$block findITerm [string map {\\ {}} $driver_name]]
        if {$driver eq "NULL" || $driver eq ""} {
            error "eco: clock driver $driver_name is not in the design"
        }
        lassign [$driver getAvgXY] found driver_x driver_y
        set sum_x 0
        set sum_y 0
        foreach name $pins {
            set iterm [$block findITerm [string map {\\ {}} $name]]
            lassign [$iterm getAvgXY] found x y
            incr sum_x $x
            incr sum_y $y
        }
        set x [expr {($driver_x + double($sum_x) / [llength $pins]) / 2.0 / $dbu}]
        set y [expr {($driver_y + double($sum_y) / [llength $pins]) / 2.0 / $dbu}]
        set net [$driver getNet]
        eco_reroute [list $net]
        set kept [$net isDoNotTouch]
        $net setDoNotTouch 0
        insert_buffer -buffer_cell $eco_clock_buffer -load_pins $pins -location [list $x $y] \
            -buffer_name clock_slew -net_name clock_slew
        $net setDoNotTouch $kept
        incr slew_buffers
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    global_route -end_incremental
    detailed_route -output_drc $reports/drc_clock_slew.rpt -skip_antennas -verbose 0
}
stage_figure eco_clock_slew_buffers $slew_buffers count

# Skew: each round measures every clk pin's latency at SS, midway between
# early and late as the clock report does, and delays the pins that lie
# more than eco_clock_skew before the latest. Where every pin of the
# early pins' driver (a clock gate or a leaf buffer) stays eco_clock_delay
# and 3 ps more below the latest, the buffer goes at the driver's clock
# input and delays its whole group by one buffer; else it takes the early
# pins alone, which also speeds the driver's other pins, so a later round
# measures again.
proc eco_clock_latency {pin} {
    with_output_to_variable text {
        report_arrival -scene ss -digits 3 $pin
    }
    if {[regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

proc eco_pin_name {iterm} {
    return [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

set clock_delays 0
for {set round 1} {$round <= $eco_clock_rounds} {incr round} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
    set latency [dict create]
    set latest ""
    set earliest ""
    foreach pin [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "is_clock == 1"] {
        set value [eco_clock_latency $pin]
        if {$value eq ""} continue
        dict set latency [get_full_name $pin] $value
        if {$latest eq "" || $value > $latest} { set latest $value }
        if {$earliest eq "" || $value < $earliest} { set earliest $value }
    }
    if {$latest eq ""} {
        error "eco: no clk pin has a latency"
    }
    stage_figure eco_clock_round${round}_early_ps $earliest ps
    stage_figure eco_clock_round${round}_late_ps $latest ps
    set threshold [expr {$latest - $eco_clock_skew}]
    if {$earliest >= $threshold} break

    # The drivers of the early pins.
    set drivers [dict create]
    dict for {name value} $latency {
        if {$value >= $threshold} continue
        set net [[$block findITerm $name] getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                dict set drivers [[$iterm getInst] getName] $net
            }
        }
    }
    set delays {}
    dict for {name net} $drivers {
        set driver [$block findInst $name]
        set group_latest 0
        set early_pins {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set pin [eco_pin_name $iterm]
            if {![dict exists $latency $pin]} {
                # a clock gate or buffer further down: its pins are not known here
                set group_latest 1e9
                continue
            }
            set value [dict get $latency $pin]
            set group_latest [expr {max($group_latest, $value)}]
            if {$value < $threshold} {
                lappend early_pins $iterm
            }
        }
        set clock_input ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A}} {
                set clock_input $iterm
            }
        }
        if {$group_latest + $eco_clock_delay <= $latest - 3 && $clock_input ne ""} {
            lappend delays [list $clock_input]
        } elseif {[llength $early_pins]} {
            lappend delays $early_pins
        }
    }

    # Only the new buffers move; they are legalised among the placed cells.
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    global_route -start_incremental
    foreach iterms $delays {
        set sum_x 0
        set sum_y 0
        set pins {}
        foreach iterm $iterms {
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
            lappend pins [eco_pin_name $iterm]
        }
        set net [[lindex $iterms 0] getNet]
        eco_reroute [list $net]
        set kept [$net isDoNotTouch]
        $net setDoNotTouch 0
        insert_buffer -buffer_cell $eco_clock_buffer -load_pins $pins \
            -location [list [expr {double($sum_x) / [llength $iterms] / $dbu}] [expr {double($sum_y) / [llength $iterms] / $dbu}]] \
            -buffer_name clock_balance -net_name clock_balance
        $net setDoNotTouch $kept
        incr clock_delays
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    global_route -end_incremental
    detailed_route -output_drc $reports/drc_clock_$round.rpt -skip_antennas -verbose 0
}
stage_figure eco_clock_delay_buffers $clock_delays count


# ---------------------------------------------------------------- scan enable

# The scan_en tree is built after the first global placement, and the final
# placement carries some flops far from their leaf: two lane flops 100 um
# from theirs gave 374 ps of slew at SE on the layout of a7f1e65, against
# 320. A leaf's SE pins that lie farther than enable_reach from its buffer
# take a buffer of their own by 16 um bin, midway between the leaf buffer
# and the bin's pins, driven from the leaf net, and only the new buffers
# move. Put at the pins, such a buffer left the long wire on the leaf net,
# with 319.9 ps at its input; new leaves made before the clock tree instead
# moved enough cells to change the tree, whose latest pin came out at
# 380.4 ps.
set enable_reach 32   ;# um, two of the leaves' 16 um bins
set enable_bin   16
set enable_leaf  [[[$block findInst scan_en_tree_0_0] getMaster] getName]
set enable_groups {}
for {set index 0} {1} {incr index} {
    set leaf [$block findInst scan_en_tree_0_$index]
    if {$leaf eq "NULL" || $leaf eq ""} break
    lassign [$leaf getLocation] leaf_x leaf_y
    set by_bin [dict create]
    foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        if {abs($x - $leaf_x) + abs($y - $leaf_y) <= $enable_reach * $dbu} continue
        dict lappend by_bin [list [expr {$x / ($enable_bin * $dbu)}] [expr {$y / ($enable_bin * $dbu)}]] $iterm
    }
    foreach key [lsort [dict keys $by_bin]] {
        lappend enable_groups [list $leaf_x $leaf_y [dict get $by_bin $key]]
    }
}

if {[llength $enable_groups] > 0} {
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    global_route -start_incremental
    foreach group $enable_groups {
        lassign $group leaf_x leaf_y iterms
        set sum_x 0
        set sum_y 0
        set pins {}
        foreach iterm $iterms {
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
            lappend pins [eco_pin_name $iterm]
        }
        set x [expr {($leaf_x + double($sum_x) / [llength $iterms]) / 2.0 / $dbu}]
        set y [expr {($leaf_y + double($sum_y) / [llength $iterms]) / 2.0 / $dbu}]
        set net [[lindex $iterms 0] getNet]
        eco_reroute [list $net]
        set kept [$net isDoNotTouch]
        $net setDoNotTouch 0
        insert_buffer -buffer_cell $enable_leaf -load_pins $pins -location [list $x $y] \
            -buffer_name scan_en_far -net_name scan_en_far
        $net setDoNotTouch $kept
        set far_net [[lindex $iterms 0] getNet]
        $far_net setDoNotTouch 1
        foreach iterm [$far_net getITerms] {
            if {[$iterm isOutputSignal]} {
                [$iterm getInst] setDoNotTouch 1
            }
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    global_route -end_incremental
    detailed_route -output_drc $reports/drc_scan_enable.rpt -skip_antennas -verbose 0
}
stage_figure eco_scan_enable_buffers [llength $enable_groups] count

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
#
# Setup on the input ports is timed eco_port_setup_margin later, for the
# same cause seen from the other side. Sign-off's session at SS chose
# u_setup.u_queue.rows[0][147] as the reference register, 373.7 ps late at
# SS, where the flow's two-corner session chose one at 351.9 ps; on
# l1_rsp_data[478] to u_miss.fill_data[478], which carried eight hold
# buffers, the final stage read +7.8 ps of setup and sign-off -6.1 ps
# (layout of f94daa8).
set eco_port_setup_margin 20   ;# ps
set port_groups [list \
    $::link_inputs  $::outside_clk  380 \
    $::l1_inputs    $::outside_clk  475 \
    $::clk_scan_in  $::outside_clk  380 \
    $::reg_inputs   $::outside_rclk 1600 \
    $::rclk_scan_in $::outside_rclk 380]
foreach {ports outside budget} $port_groups {
    set_input_delay {*}$outside -min [expr {-$eco_port_hold_margin}] $ports
    set_input_delay {*}$outside -max [expr {$budget + $eco_port_setup_margin}] $ports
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
foreach {ports outside budget} $port_groups {
    set_input_delay {*}$outside -min 0 $ports
    set_input_delay {*}$outside -max $budget $ports
}

# ---------------------------------------------------------------- check

set unmended [finish_route]
stage_figure eco_finish_route_remaining $unmended count

# Rings that the finishing pass keeps because a pin's own metal closes them,
# as on scan enable leaf nets whose wire meets an SE pin twice: each such net
# loses its wires and is routed again, which gives it another shape.
with_output_to_variable wiring_report {check_wiring -verbose}
set ring_nets {}
foreach line [split $wiring_report \n] {
    if {[regexp {^Loop (\S+) } $line -> name]} {
        set net [$block findNet [string map {\\ {}} $name]]
        if {$net eq "NULL" || $net eq ""} {
            error "eco: ring net $name is not in the design"
        }
        if {$net ni $ring_nets} {
            lappend ring_nets $net
        }
    }
}
stage_figure eco_ring_nets [llength $ring_nets] count

if {[llength $ring_nets] > 0} {
    global_route -start_incremental
    eco_reroute $ring_nets
    global_route -end_incremental
    detailed_route -output_drc $reports/drc_rings.rpt -skip_antennas -verbose 0
    set unmended [finish_route]
    stage_figure eco_finish_route_rings_remaining $unmended count
}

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
