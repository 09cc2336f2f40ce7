# Hand-off review, layout side: the block's LEF abstract read into a fresh
# place-and-route session with the kit's technology LEF and nothing else, as
# an integrator first reads it. Every pin, obstruction and supply pin is
# checked against the integration notes (doc/integration.rst, Outline and
# pins; Supply) and the pin order table.
#
#   DMT_LEF       the block's LEF abstract
#   DMT_PINS      the pin order table (scripts/pin_order.py)
#   DMT_PLATFORM  the kit's platform folder
#
# Prints SEEN lines for what it reads, one PASS or FAIL line a check and
# 'N passed, M failed'; exits 1 on any failure.

set platform $::env(DMT_PLATFORM)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $::env(DMT_LEF)

set passed 0
set failed 0
proc verdict {name ok detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts [format "PASS %-24s %s" $name $detail]
    } else {
        incr failed
        puts [format "FAIL %-24s %s" $name $detail]
    }
}

# ---------------------------------------------------------------- the master

set master ""
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findMaster dmt]
    if {$found ne "NULL" && $found ne ""} {
        set master $found
    }
}
if {$master eq ""} {
    puts "FAIL master                   no master dmt after reading $::env(DMT_LEF)"
    puts "0 passed, 1 failed"
    exit 1
}
set dbu [[ord::get_db] getDbuPerMicron]
set width  [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
puts [format "SEEN master dmt, class %s, %.3f um by %.3f um" [$master getType] $width $height]

# Outline of the notes: 355.968 um by 239.760 um, a hard block.
verdict outline [expr {abs($width - 355.968) < 0.001 && abs($height - 239.760) < 0.001 && [$master getType] eq "BLOCK"}] \
    [format "%.3f x %.3f um, class %s; notes: 355.968 x 239.760 um, BLOCK" $width $height [$master getType]]

# ---------------------------------------------------------------- signal pins

# Edge and layer of each port group in the notes: req_* and hit_* west on
# M4; l1_* north on M5; reg_*, rclk, rst_n, scan_* and clk south on M5, clk
# within 40 um of the southeast corner.
proc noted_edge {name} {
    if {[regexp {^(req_|hit_)} $name]} { return {west M4} }
    if {[regexp {^l1_} $name]}         { return {north M5} }
    return {south M5}
}

proc edge_of {box width height dbu} {
    set x0 [expr {[$box xMin] / double($dbu)}]
    set y0 [expr {[$box yMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    set y1 [expr {[$box yMax] / double($dbu)}]
    if {$x0 < 0.0005}                    { return [list west  [expr {($y0 + $y1) / 2}]] }
    if {abs($x1 - $width) < 0.0005}      { return [list east  [expr {($y0 + $y1) / 2}]] }
    if {$y0 < 0.0005}                    { return [list south [expr {($x0 + $x1) / 2}]] }
    if {abs($y1 - $height) < 0.0005}     { return [list north [expr {($x0 + $x1) / 2}]] }
    return {none 0}
}

set signal_pins 0
set wrong_place {}
set seen_pins {}
set supply_layers [dict create]
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set type [$mterm getSigType]
    if {$type in {POWER GROUND}} {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                dict lappend supply_layers $name [[$box getTechLayer] getName]
            }
        }
        continue
    }
    incr signal_pins
    set boxes {}
    foreach mpin [$mterm getMPins] {
        lappend boxes {*}[$mpin getGeometry]
    }
    if {[llength $boxes] != 1} {
        lappend wrong_place "$name ([llength $boxes] shapes)"
        continue
    }
    set box [lindex $boxes 0]
    set layer [[$box getTechLayer] getName]
    lassign [edge_of $box $width $height $dbu] edge offset
    lassign [noted_edge $name] want_edge want_layer
    if {$edge ne $want_edge || $layer ne $want_layer} {
        lappend wrong_place "$name ($edge $layer)"
    }
    dict set seen_pins $name [list $edge $offset $layer]
}
puts "SEEN $signal_pins signal pins, supply pins [dict keys $supply_layers]"
verdict pin_edges [expr {[llength $wrong_place] == 0}] \
    "[llength $wrong_place] of $signal_pins signal pins off their noted edge and layer [lrange $wrong_place 0 4]"

# clk at the east end of the south edge (notes: clock entry at the southeast corner).
if {[dict exists $seen_pins clk]} {
    lassign [dict get $seen_pins clk] edge offset layer
    puts [format "SEEN clk on the %s edge at %.3f um on %s, %.3f um from the east end" $edge $offset $layer [expr {$width - $offset}]]
    verdict clock_entry [expr {$edge eq "south" && $width - $offset <= 40.0}] \
        [format "clk %.3f um from the southeast corner; notes: within 40 um" [expr {$width - $offset}]]
} else {
    verdict clock_entry 0 "no pin clk"
}

# ---------------------------------------------------------------- pin order table

# Every row of the table names a pin that the tool reads at that edge, offset
# and layer, and every signal pin has a row.
set table [open $::env(DMT_PINS)]
set rows 0
set mismatched {}
set listed {}
set edge ""
while {[gets $table line] >= 0} {
    if {[regexp {^(West|North|East|South) edge$} $line -> heading]} {
        set edge [string tolower $heading]
        continue
    }
    if {$edge ne "" && [regexp {^([0-9]+)\s+(\S+)\s+([0-9.]+)\s+(M[0-9])\s+(in|out|inout)$} $line -> order name offset layer dir]} {
        incr rows
        dict set listed $name 1
        if {![dict exists $seen_pins $name]} {
            lappend mismatched "$name (not in the LEF)"
            continue
        }
        lassign [dict get $seen_pins $name] seen_edge seen_offset seen_layer
        if {$seen_edge ne $edge || abs($seen_offset - $offset) > 0.0015 || $seen_layer ne $layer} {
            lappend mismatched "$name (table $edge $offset $layer, LEF $seen_edge [format %.3f $seen_offset] $seen_layer)"
        }
    }
}
close $table
set unlisted {}
foreach name [dict keys $seen_pins] {
    if {![dict exists $listed $name]} {
        lappend unlisted $name
    }
}
verdict pin_order_table [expr {$rows == $signal_pins && ![llength $mismatched] && ![llength $unlisted]}] \
    "$rows rows for $signal_pins signal pins; [llength $mismatched] differ [lrange $mismatched 0 2]; [llength $unlisted] without a row [lrange $unlisted 0 2]"

# ---------------------------------------------------------------- supply pins

set supply_ok [expr {[lsort [dict keys $supply_layers]] eq {VDD VSS}}]
foreach name [dict keys $supply_layers] {
    set layers [lsort -unique [dict get $supply_layers $name]]
    puts "SEEN supply $name: [llength [dict get $supply_layers $name]] shapes on $layers"
    if {$layers ne {M7}} {
        set supply_ok 0
    }
}
verdict supply_pins $supply_ok "VDD and VSS on M7 alone; notes: the M7 straps are the supply pins"

# ---------------------------------------------------------------- obstructions

# M1 to M7 blocked over the whole outline; nothing on M8 or M9, which carry
# the chip's grid over the block.
set obs [dict create]
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    set area [expr {([$box xMax] - [$box xMin]) / double($dbu) * ([$box yMax] - [$box yMin]) / double($dbu)}]
    dict set obs $layer [expr {[dict exists $obs $layer] ? [dict get $obs $layer] + $area : $area}]
}
set outline_area [expr {$width * $height}]
set missing {}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {![dict exists $obs $layer] || [dict get $obs $layer] < $outline_area - 0.01} {
        lappend missing $layer
    }
}
set upper {}
foreach layer {M8 M9 V7 V8} {
    if {[dict exists $obs $layer]} {
        lappend upper $layer
    }
}
set others {}
foreach layer [dict keys $obs] {
    if {$layer ni {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6}} {
        lappend others $layer
    }
}
puts "SEEN obstructions on [lsort [dict keys $obs]]"
verdict obstructions_m1_m7 [expr {![llength $missing]}] "M1 to M7 blocked over the outline; short on [list $missing]"
verdict free_m8_m9 [expr {![llength $upper]}] "no shape on M8, M9 or the vias to them; found on [list $upper]"
puts "SEEN obstructions on other layers than metal: [lsort $others]"

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
