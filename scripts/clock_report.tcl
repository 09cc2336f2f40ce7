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
# and lists, for clk and for rclk at every corner, the sinks by group:
#
#   gate       each clock gate's group: the flops that the gate clocks,
#              through the tree's buffers below it
#   ungated    the flops that no gate clocks
#   tap        each trunk tap's group, where the tree has tap nets named
#              clk_trunk_tap<N>: the sinks below that net
#   macro      each SRAM's clock pins, by macro
#
# with the least and greatest insertion and the skew of each group, the
# totals of each clock against clock_insertion_limit and clock_skew_limit
# (judged for clk, which the targets name; shown for rclk), and a verdict
# that every sink's clock path was traced back to its port. The groups are
# found by query (clock gates by master, taps by net name), so that the tree
# may change beneath them.
#
# A pin's latency is midway between its early and late arrival, as sign-off
# measures it, so that the 5% derates count once in the slack and not in the
# tree. A routed database is extracted; a placed one is estimated.
#
#   DMT_DB       the database to measure
#   DMT_BLOCK    the block's folder (setup.tcl, floorplan.tcl, clock.tcl)
#   DMT_SDC      the block's constraints
#   DMT_REPORTS  folder for the per-pin latencies and the group tables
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

# Latency of a rising edge of the clock at a pin, midway between early and
# late, in ps; empty where the clock does not reach it.
proc latency_at {pin corner {clock clk}} {
    with_output_to_variable text {
        report_arrival -scene $corner -digits 3 $pin
    }
    if {[regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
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

# ---------------------------------------------------------------- sink groups

# The kit's clock gate cells, by master name; trunk taps, by net name.
set clock_gate_pattern ICG*
set trunk_tap_pattern  clk_trunk_tap*

# Upward from a clock net to the clock port: {gate tap reached}, where gate
# is the nearest clock gate above the net (or empty), tap the nearest trunk
# tap net (or empty), and reached 1 when the walk ends at a port. Buffers,
# inverters and gates are passed through their clock input; results are
# kept by net, so each net is walked once.
array set net_source {}
proc net_source {net depth} {
    global net_source clock_gate_pattern trunk_tap_pattern
    set key [$net getName]
    if {[info exists net_source($key)]} {
        return $net_source($key)
    }
    set result {"" "" 0}
    if {$depth > 200} {
        return $result
    }
    set own_tap [expr {[string match $trunk_tap_pattern $key] ? $key : ""}]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
            break
        }
    }
    if {$driver eq ""} {
        # No cell drives it: the clock port's own net.
        set reached [expr {[llength [$net getBTerms]] > 0}]
        set result [list "" $own_tap $reached]
    } else {
        set inst [$driver getInst]
        set is_gate [string match $clock_gate_pattern [[$inst getMaster] getName]]
        # The clock input: CLK of a gate, the single signal input of a buffer
        # or an inverter.
        set input ""
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            if {$is_gate && [[$iterm getMTerm] getName] ne "CLK"} continue
            set input $iterm
            break
        }
        if {$input ne ""} {
            lassign [net_source [$input getNet] [expr {$depth + 1}]] gate tap reached
            if {$is_gate} {
                set gate [string map {\\ ""} [$inst getName]]
            }
            if {$own_tap ne ""} {
                set tap $own_tap
            }
            set result [list $gate $tap $reached]
        }
    }
    set net_source($key) $result
    return $result
}

# A sink's group name and tap: gate:NAME or ungated, and tap:NAME or "".
proc sink_group {pin} {
    global block
    set inst [$block findInst [get_full_name [$pin instance]]]
    set iterm [$inst findITerm [get_name [$pin port]]]
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq ""} {
        return {"" "" 0}
    }
    return [net_source $net 0]
}

# Least and greatest of a list of {latency pin}: {count least greatest}.
proc spread_of {entries} {
    set sorted [lsort -real -index 0 $entries]
    list [llength $sorted] [lindex $sorted 0 0] [lindex $sorted end 0]
}

set taps_present [llength [get_nets -quiet $trunk_tap_pattern]]
puts "trunk tap nets ($trunk_tap_pattern): $taps_present"

foreach clock {clk rclk} {
    # Sinks of the clock: flop and SRAM clock pins, as above.
    set clock_sinks {}
    foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock == 1"] {
        set is_macro [expr {[get_property [$pin instance] ref_name] in $macro_masters}]
        lassign [sink_group $pin] gate tap reached
        lappend clock_sinks [list $pin $is_macro $gate $tap $reached]
    }
    set untraced {}
    foreach sink $clock_sinks {
        lassign $sink pin is_macro gate tap reached
        if {!$reached} {
            lappend untraced [get_full_name $pin]
        }
    }
    verdict groups_traced_$clock [expr {[llength $clock_sinks] > 0 && ![llength $untraced]}] \
        "[llength $untraced] of [llength $clock_sinks] $clock sinks not traced back to a port [lrange $untraced 0 2]"

    foreach corner $corners {
        set groups [dict create]
        set taps   [dict create]
        set macros [dict create]
        set all    {}
        foreach sink $clock_sinks {
            lassign $sink pin is_macro gate tap reached
            set latency [latency_at $pin $corner $clock]
            if {$latency eq ""} continue
            set entry [list $latency [get_full_name $pin]]
            lappend all $entry
            if {$is_macro} {
                dict lappend macros [get_full_name [$pin instance]] $entry
            } else {
                dict lappend groups [expr {$gate eq "" ? "ungated" : "gate:$gate"}] $entry
            }
            if {$tap ne ""} {
                dict lappend taps $tap $entry
            }
        }
        if {![llength $all]} {
            puts [format "%-4s %-4s no sink reached" $corner $clock]
            continue
        }

        # The full table, a line a group, in the report folder.
        set table [open $reports/clock_groups_${clock}_$corner.txt w]
        puts $table "# group sinks least_ps greatest_ps skew_ps ($clock, $corner, midway between early and late)"
        set gate_skews {}
        set gated 0
        foreach name [lsort [dict keys $groups]] {
            lassign [spread_of [dict get $groups $name]] count least greatest
            puts $table [format "%-70s %6d %8.1f %8.1f %7.1f" $name $count $least $greatest [expr {$greatest - $least}]]
            if {$name ne "ungated"} {
                incr gated
                lappend gate_skews [list [expr {$greatest - $least}] $name $count $least $greatest]
            }
        }
        foreach name [lsort [dict keys $taps]] {
            lassign [spread_of [dict get $taps $name]] count least greatest
            puts $table [format "tap:%-66s %6d %8.1f %8.1f %7.1f" $name $count $least $greatest [expr {$greatest - $least}]]
        }
        foreach name [lsort [dict keys $macros]] {
            foreach entry [lsort -index 1 [dict get $macros $name]] {
                lassign $entry latency pin
                puts $table [format "macro:%-64s %6d %8.1f %8.1f %7.1f" $pin 1 $latency $latency 0.0]
            }
        }
        close $table

        # The summary: totals, the gates' groups, the ungated flops, each
        # tap's group and each SRAM's clock pins.
        lassign [spread_of $all] count least greatest
        set limit_note [expr {$clock eq "clk" ? "at most" : "not judged; clk's target"}]
        puts [format "%-4s %-4s total    %6d sinks  insertion %6.1f to %6.1f ps (%s %d)  skew %6.1f ps (%s %d)" \
            $corner $clock $count $least $greatest $limit_note $clock_insertion_limit \
            [expr {$greatest - $least}] $limit_note $clock_skew_limit]
        if {$gated} {
            set gate_entries {}
            dict for {name entries} $groups {
                if {$name ne "ungated"} {
                    lappend gate_entries {*}$entries
                }
            }
            lassign [spread_of $gate_entries] count least greatest
            puts [format "%-4s %-4s gated    %6d flops in %d clock gates' groups  insertion %6.1f to %6.1f ps" \
                $corner $clock $count $gated $least $greatest]
            # The three groups of widest skew; the table holds them all.
            foreach entry [lrange [lsort -real -decreasing -index 0 $gate_skews] 0 2] {
                lassign $entry skew name count least greatest
                puts [format "%-4s %-4s group    %6d flops  insertion %6.1f to %6.1f ps  skew %6.1f ps  %s" \
                    $corner $clock $count $least $greatest $skew $name]
            }
        }
        if {[dict exists $groups ungated]} {
            lassign [spread_of [dict get $groups ungated]] count least greatest
            puts [format "%-4s %-4s ungated  %6d flops  insertion %6.1f to %6.1f ps  skew %6.1f ps" \
                $corner $clock $count $least $greatest [expr {$greatest - $least}]]
        }
        set under_taps 0
        foreach name [lsort [dict keys $taps]] {
            lassign [spread_of [dict get $taps $name]] count least greatest
            incr under_taps $count
            puts [format "%-4s %-4s tap      %6d sinks  insertion %6.1f to %6.1f ps  skew %6.1f ps  %s" \
                $corner $clock $count $least $greatest [expr {$greatest - $least}] $name]
        }
        if {$taps_present} {
            puts [format "%-4s %-4s untapped %6d sinks under no tap net" $corner $clock [expr {[llength $all] - $under_taps}]]
        }
        foreach name [lsort [dict keys $macros]] {
            set pins [lsort -index 1 [dict get $macros $name]]
            set text [join [lmap entry $pins { format "%s %.1f" [lindex [split [lindex $entry 1] /] end] [lindex $entry 0] }] ", "]
            puts [format "%-4s %-4s macro    %s: %s ps" $corner $clock $name $text]
        }
    }
}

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
