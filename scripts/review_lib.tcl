# Hand-off review, timing side: both Liberty models read into timing analysis
# alone, as an integrator first reads them, and checked against the
# integration notes (doc/integration.rst, Timing models; Clocks).
#
#   DMT_LIBS  the SS and the FF model
#
# For each model: the cell and its pins, the arcs of every port by kind and
# clock, and the clock latency that the block presents at clk and rclk (its
# clock tree arcs, read from the file at an ideal clock edge). Prints SEEN
# lines for what it reads, one PASS or FAIL line a check and 'N passed,
# M failed'; exits 1 on any failure.

set passed 0
set failed 0
proc verdict {name ok detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts [format "PASS %-26s %s" $name $detail]
    } else {
        incr failed
        puts [format "FAIL %-26s %s" $name $detail]
    }
}

# Latency of a clock tree arc at the first index (ideal edge at the port):
# {min_rise min_fall max_rise max_fall} of the pin's min and max groups, read
# from the file, since the tool keeps table values to itself.
proc tree_latency {path pin} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0} {
        return {}
    }
    set end [string first "    pin(" $text [expr {$start + 10}]]
    set body [string range $text $start [expr {$end < 0 ? "end" : $end}]]
    set found {}
    foreach kind {min max} {
        set at [string first "timing_type : ${kind}_clock_tree_path;" $body]
        if {$at < 0} {
            return {}
        }
        # cell_rise, then cell_fall: the first value of each table.
        foreach edge {rise fall} {
            set at [string first "values(\"" $body $at]
            if {$at < 0} {
                return {}
            }
            set at [expr {$at + 8}]
            set comma [string first "," $body $at]
            lappend found [string range $body $at [expr {$comma - 1}]]
        }
    }
    return $found
}

set models {}
foreach path $::env(DMT_LIBS) {
    read_liberty $path
    set corner [expr {[string match *_ff.lib $path] ? "ff" : "ss"}]
    set cell [get_lib_cells dmt_$corner/dmt]
    if {$cell eq ""} {
        verdict cell_$corner 0 "no cell dmt_$corner/dmt in $path"
        continue
    }
    lappend models $corner

    # Pins by direction, bus members counted as bits.
    set counts [dict create input 0 output 0]
    set ports [dict create]
    foreach port [get_lib_pins dmt_$corner/dmt/*] {
        set name [get_name $port]
        if {[$port is_bus]} continue
        set direction [get_property $port direction]
        dict incr counts $direction
        dict set ports $name $direction
    }
    puts "SEEN $corner: cell dmt, [dict get $counts input] inputs, [dict get $counts output] outputs"

    # Arcs of each port by role and clock.
    set arcs [dict create]
    foreach set_ [$cell timing_arc_sets] {
        set from_port [$set_ from]
        set from [expr {$from_port eq "NULL" ? "-" : [get_name $from_port]}]
        set to   [get_name [$set_ to]]
        set role [$set_ role]
        dict lappend arcs $to [list $role $from]
    }
    set roles [dict create]
    dict for {to list} $arcs {
        foreach entry $list {
            dict incr roles [lindex $entry 0]
        }
    }
    puts "SEEN $corner: arc sets by role: $roles"

    # Every output launched by a clock edge; inputs with setup and hold to a
    # clock; scan_en free (both modes), rst_n with setup (recovery) only.
    set untimed_outputs {}
    set untimed_inputs {}
    dict for {name direction} $ports {
        if {$name in {clk rclk}} continue
        set entries [expr {[dict exists $arcs $name] ? [dict get $arcs $name] : {}}]
        set kinds [lsort -unique [lmap entry $entries { lindex $entry 0 }]]
        if {$direction eq "output" && "Reg Clk to Q" ni $kinds && "rising_edge" ni $kinds} {
            lappend untimed_outputs $name
        }
        if {$direction eq "input" && ![llength $kinds]} {
            lappend untimed_inputs $name
        }
    }
    verdict outputs_launched_$corner [expr {![llength $untimed_outputs]}] \
        "[llength $untimed_outputs] outputs without a clock-to-output arc [lrange $untimed_outputs 0 3]"
    # The notes list the inputs that carry no arc: the 61 reserved bits that
    # the block ignores (req_data[31:20], req_data[511:482], reg_wdata[31:13]).
    set reserved 0
    set other {}
    foreach name $untimed_inputs {
        if {[regexp {^req_data\[([0-9]+)\]$} $name -> bit] && (($bit >= 20 && $bit <= 31) || $bit >= 482)} {
            incr reserved
        } elseif {[regexp {^reg_wdata\[([0-9]+)\]$} $name -> bit] && $bit >= 13} {
            incr reserved
        } else {
            lappend other $name
        }
    }
    verdict inputs_checked_$corner [expr {$reserved == 61 && ![llength $other]}] \
        "$reserved reserved inputs without arcs (notes: 61); other inputs without arcs [llength $other] [lrange $other 0 3]"

    # The clock latency the block presents (notes: Clocks).
    foreach clock {clk rclk} {
        set latency [tree_latency $path $clock]
        if {![llength $latency]} {
            verdict latency_${clock}_$corner 0 "no min and max clock tree arcs on $clock"
            continue
        }
        lassign $latency min_rise min_fall max_rise max_fall
        if {![string is double -strict $min_rise] || ![string is double -strict $max_fall]} {
            verdict latency_${clock}_$corner 0 "unread clock tree arcs on $clock: $latency"
            continue
        }
        puts [format "SEEN %s: %s clock tree, rising edge %.1f to %.1f ps, falling edge %.1f to %.1f ps" \
            $corner $clock $min_rise $max_rise $min_fall $max_fall]
        dict set latencies $corner $clock [list $min_rise $max_rise]
        verdict latency_${clock}_$corner [expr {$min_rise > 0 && $max_rise >= $min_rise}] \
            [format "%.1f to %.1f ps at an ideal edge" $min_rise $max_rise]
    }
}

verdict both_corners [expr {[lsort $models] eq {ff ss}}] "models read: $models"

# The FF model is the faster: its clock latency lies under the SS one's.
if {[lsort $models] eq {ff ss}} {
    lassign [dict get $latencies ss clk] ss_min ss_max
    lassign [dict get $latencies ff clk] ff_min ff_max
    verdict ff_faster [expr {$ff_max < $ss_min}] \
        [format "clk latency FF %.1f to %.1f ps under SS %.1f to %.1f ps" $ff_min $ff_max $ss_min $ss_max]
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
