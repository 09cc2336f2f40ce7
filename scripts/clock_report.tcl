# Clock report: holds the core clock's tree to its targets (specification,
# Clock tree) at every corner of the clock plan (flow/dmt/clock.tcl):
#
#   insertion  latency from the clk port to each flop and SRAM clock pin,
#              at most clock_insertion_limit
#   skew       latest minus earliest of those latencies, at most
#              clock_skew_limit; flops and macros are also listed apart
#   hold area  hold buffers over all standard-cell area, under
#              hold_area_limit
#
# A pin's latency is midway between its early and late arrival, as sign-off
# measures it, so that the 5% derates count once in the slack and not in the
# tree. A routed database is extracted; a placed one is estimated.
#
#   DMT_DB       the database to measure
#   DMT_BLOCK    the block's folder (setup.tcl, floorplan.tcl, clock.tcl)
#   DMT_SDC      the block's constraints
#   DMT_REPORTS  folder for the per-pin latencies
#   DMT_CASE     optional: a case file sourced after loading, which may change
#                the design or the settings (tests/cases/clock/)
#
# Prints one line a check and 'N passed, M failed'; exits 1 on any failure.

set ::env(DMT_IN)  $::env(DMT_DB)
set ::env(DMT_OUT) ""
set ::clock_tree_built 1
source [file dirname [info script]]/../flow/lib/open_corners.tcl

set block [ord::get_db_block]

if {[info exists ::env(DMT_CASE)] && $::env(DMT_CASE) ne ""} {
    puts "case: $::env(DMT_CASE)"
    source $::env(DMT_CASE)
}

# ---------------------------------------------------------------- parasitics

# Routed when the clock's root net has wires.
set root_net [[$block findBTerm clk] getNet]
if {[$root_net getWire] ne "NULL" && [$root_net getWire] ne ""} {
    set parasitics extracted
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
} else {
    set parasitics estimated
    estimate_parasitics -placement
}
puts "parasitics: $parasitics"

# ---------------------------------------------------------------- sinks

# Clock pins of flops and macros on the core clock: every sink that holds
# state. Clock gates and the tree's buffers are no sinks.
set sinks {}
foreach pin [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "is_clock == 1"] {
    set kind flop
    if {[get_property [$pin instance] ref_name] in $macro_masters} {
        set kind macro
    }
    lappend sinks [list $pin $kind]
}

# Latency of a rising clk edge at a pin, midway between early and late, in
# ps; empty where clk does not reach it.
proc latency_at {pin corner} {
    with_output_to_variable text {
        report_arrival -scene $corner -digits 3 $pin
    }
    if {[regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

# ---------------------------------------------------------------- checks

set passed 0
set failed 0
proc verdict {name ok detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts [format "PASS %-28s %s" $name $detail]
    } else {
        incr failed
        puts [format "FAIL %-28s %s" $name $detail]
    }
}

set unreached {}
foreach corner $corners {
    set table [open $reports/clock_latency_$corner.txt w]
    puts $table "# pin kind latency_ps ($corner, midway between early and late)"
    set spread [dict create flop {} macro {}]
    set all {}
    foreach sink $sinks {
        lassign $sink pin kind
        set latency [latency_at $pin $corner]
        if {$latency eq ""} {
            lappend unreached [get_full_name $pin]
            continue
        }
        dict lappend spread $kind [list $latency [get_full_name $pin]]
        lappend all [list $latency [get_full_name $pin]]
        puts $table [format "%-90s %-5s %8.1f" [get_full_name $pin] $kind $latency]
    }
    close $table

    foreach kind {flop macro} {
        set sorted [lsort -real -index 0 [dict get $spread $kind]]
        if {![llength $sorted]} continue
        lassign [lindex $sorted 0] early early_pin
        lassign [lindex $sorted end] late late_pin
        puts [format "%-4s %-6s %6d pins  latency %6.1f to %6.1f ps  skew %6.1f ps  earliest %s  latest %s" \
            $corner $kind [llength $sorted] $early $late [expr {$late - $early}] $early_pin $late_pin]
    }

    set sorted [lsort -real -index 0 $all]
    lassign [lindex $sorted 0] early early_pin
    lassign [lindex $sorted end] late late_pin
    verdict insertion_$corner [expr {$late <= $clock_insertion_limit}] \
        [format "%.1f ps at %s, at most %d ps" $late $late_pin $clock_insertion_limit]
    verdict skew_$corner [expr {$late - $early <= $clock_skew_limit}] \
        [format "%.1f ps over %d flop and SRAM clock pins, at most %d ps" \
            [expr {$late - $early}] [llength $sorted] $clock_skew_limit]
}

verdict sinks_reached [expr {[llength $unreached] == 0}] \
    "[llength $unreached] of [llength $sinks] flop and SRAM clock pins without the clk edge [lrange $unreached 0 4]"

# ---------------------------------------------------------------- hold buffers

set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match $hold_buffer_pattern [$inst getName]]} {
        incr hold_count
        set hold_area [expr {$hold_area + $area}]
    }
}
set share [expr {100.0 * $hold_area / $cell_area}]
verdict hold_buffer_area [expr {$share < $hold_area_limit}] \
    [format "%d hold buffers, %.1f of %.1f um2 = %.2f%%, under %.1f%%" \
        $hold_count $hold_area $cell_area $share $hold_area_limit]

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
