# Lane stages 3 to 5 at SS on the routed design (design review, row B4: a
# flop before a synchronous macro makes the bank read two cycles; stage 3
# crosses to a bank-side register, stage 4 drives the macro pins, stage 5
# reads). For each group of endpoints below it prints the worst setup path
# at SS on extracted wires, and fails when its slack is negative or when the
# group matches no pin.
#
#   group         endpoints (flattened register names, data pins)
#   stage3_lane   the lane's stage 3 register, stage3_*          D pins
#   stage3_side   the crossbar's bank-side request register,
#                 side_*, which takes the lane's stage 2 request D pins
#   stage4_lane   the lane's stage 4 register, stage4_*          D pins
#   stage4_macro  the bank macros' inputs: ce_in, we_in, addr_in,
#                 wd_in of the data and tag macros               macro pins
#   stage4_bank   registers that take the stage 4 read beside the
#                 macros: the bank's stage5_* and the crossbar's
#                 stage5_*                                       D pins
#   stage5_lane   the lane's stage 5 register, stage5_*          D pins
#   stage5_read   the bank's read result: out_* (hit, victim,
#                 line) and lru_way, behind the macros' read data D pins
#
# The macro groups' worst paths begin at the miss table's fill registers;
# two groups more take the read alone, from its own start points:
#
#   stage4_request  from the bank-side request register (side_*) to the
#                   bank macros' inputs
#   stage5_macro    from the bank macros (their read data) to the bank's
#                   read result registers
#
#   DMT_DB       the routed database
#   DMT_BLOCK    the block's folder (setup.tcl, floorplan.tcl, clock.tcl)
#   DMT_SDC      the block's constraints
#   DMT_REPORTS  folder for the worst path of each group in full
#   DMT_CASE     optional: a case file sourced after loading, which may change
#                the design, the constraints or the groups (tests/cases/measures/)
#
# Prints one line a group and 'N passed, M failed'; exits 1 on any failure.

set ::env(DMT_IN)  $::env(DMT_DB)
set ::env(DMT_OUT) ""
set ::clock_tree_built 1
source [file dirname [info script]]/../flow/lib/open_corners.tcl

# ---------------------------------------------------------------- groups

# Name, pattern of the flattened instance name, the pins that end a path
# there (D for flops: the scan input is a shift path, no stage path; every
# data pin for the macros), and optionally a pattern of the instances whose
# clock pins begin the path (any start point where empty).
set bank_macro {^g_bank\[[0-9]+\]\.u_bank\.g_way\[[0-9]+\]\.u_(data_low|data_high|tag)\.u_macro$}
set bank_side  {^u_xbar\.side_}
set lane_stage_groups [list \
    [list stage3_lane    {^g_lane\[[0-9]+\]\.u_lane\.stage3_}        D {}] \
    [list stage3_side    $bank_side                                D {}] \
    [list stage4_lane    {^g_lane\[[0-9]+\]\.u_lane\.stage4_}        D {}] \
    [list stage4_macro   $bank_macro                               * {}] \
    [list stage4_request $bank_macro                               * $bank_side] \
    [list stage4_bank    {^(g_bank\[[0-9]+\]\.u_bank|u_xbar)\.stage5_} D {}] \
    [list stage5_lane    {^g_lane\[[0-9]+\]\.u_lane\.stage5_}        D {}] \
    [list stage5_read    {^g_bank\[[0-9]+\]\.u_bank\.(out_|lru_way)} D {}] \
    [list stage5_macro   {^g_bank\[[0-9]+\]\.u_bank\.(out_|lru_way)} D $bank_macro]]

if {[info exists ::env(DMT_CASE)] && $::env(DMT_CASE) ne ""} {
    puts "case: $::env(DMT_CASE)"
    source $::env(DMT_CASE)
}

# ---------------------------------------------------------------- parasitics

# The flow's extraction of the final stage (flow/lib/final.tcl), so that the
# figures are those of the routed design's sign-off files.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
puts "parasitics: extracted"

# ---------------------------------------------------------------- endpoints

# Every data pin of a register or macro on the core clock, sorted into the
# groups by its instance's name.
set members [dict create]
set starts  [dict create]
foreach group $lane_stage_groups {
    dict set members [lindex $group 0] {}
    dict set starts  [lindex $group 0] {}
}
foreach pin [all_registers -data_pins -edge_triggered -clock clk] {
    set name [get_full_name $pin]
    set slash [string last / $name]
    set inst_name [string range $name 0 [expr {$slash - 1}]]
    set pin_name  [string range $name [expr {$slash + 1}] end]
    foreach group $lane_stage_groups {
        lassign $group group_name pattern pins
        if {[regexp $pattern $inst_name] && [string match $pins $pin_name]} {
            dict lappend members $group_name $pin
        }
    }
}

# Clock pins of the start points, for the groups that name them.
foreach pin [all_registers -clock_pins -edge_triggered -clock clk] {
    set name [get_full_name $pin]
    set inst_name [string range $name 0 [expr {[string last / $name] - 1}]]
    foreach group $lane_stage_groups {
        lassign $group group_name pattern pins from
        if {$from ne "" && [regexp $from $inst_name]} {
            dict lappend starts $group_name $pin
        }
    }
}

# ---------------------------------------------------------------- checks

set passed 0
set failed 0
proc verdict {name ok detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts [format "PASS %-15s %s" $name $detail]
    } else {
        incr failed
        puts [format "FAIL %-15s %s" $name $detail]
    }
}

set paths [open $reports/lane_stages_paths.txt w]
foreach group $lane_stage_groups {
    lassign $group group_name pattern pin_names from
    set pins [dict get $members $group_name]
    set from_pins [dict get $starts $group_name]
    if {![llength $pins]} {
        verdict $group_name 0 "no pin matches $pattern"
        continue
    }
    if {$from ne "" && ![llength $from_pins]} {
        verdict $group_name 0 "no start point matches $from"
        continue
    }
    set from_option {}
    if {$from ne ""} {
        set from_option [list -from $from_pins]
    }
    with_output_to_variable text {
        report_checks -path_delay max -scenes ss {*}$from_option -to $pins \
            -group_path_count 1 -format full -digits 1
    }
    puts $paths "# $group_name: worst setup path at SS over [llength $pins] pins"
    puts $paths $text
    set start ""
    set end ""
    set slack ""
    set arrival ""
    set required ""
    # The summary repeats arrival and required with signs: the first of each counts.
    foreach line [split $text \n] {
        regexp {^Startpoint:\s+(\S+)} $line -> start
        regexp {^Endpoint:\s+(\S+)} $line -> end
        if {$arrival eq ""} {
            regexp {^\s*(-?[0-9.]+)\s+data arrival time} $line -> arrival
        }
        if {$required eq ""} {
            regexp {^\s*(-?[0-9.]+)\s+data required time} $line -> required
        }
        regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack
    }
    # No path: the group's pins are not timed, which is no pass.
    if {$slack eq ""} {
        verdict $group_name 0 "no timed setup path at SS into [llength $pins] pins"
        continue
    }
    verdict $group_name [expr {$slack >= 0}] \
        [format "%6.1f ps over %5d pins, arrival %6.1f required %6.1f ps; %s to %s" \
            $slack [llength $pins] $arrival $required $start $end]
}
close $paths
puts "paths in full: $reports/lane_stages_paths.txt"

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
