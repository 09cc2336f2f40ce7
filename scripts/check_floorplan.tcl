# Floorplan check: holds the placed design and the flow's settings to the
# floorplan and scan targets (specification, Floorplan; Reset, test and clock
# gating; the block's locked limits).
#
#   DMT_DB     the placed database
#   DMT_BLOCK  the block's folder (setup.tcl, floorplan.tcl)
#   DMT_CASE   optional: a case file sourced after loading, which may change
#              the design or the settings (tests/cases/floorplan/)
#
# Prints one line a check and 'N passed, M failed'; exits 1 on any failure.

source $::env(DMT_BLOCK)/setup.tcl
source $::env(DMT_BLOCK)/floorplan.tcl
read_db $::env(DMT_DB)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

if {[info exists ::env(DMT_CASE)] && $::env(DMT_CASE) ne ""} {
    puts "case: $::env(DMT_CASE)"
    source $::env(DMT_CASE)
}

set passed 0
set failed 0
proc verdict {name ok detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts [format "PASS %-22s %s" $name $detail]
    } else {
        incr failed
        puts [format "FAIL %-22s %s" $name $detail]
    }
}

proc um {value} {
    global dbu
    expr {double($value) / $dbu}
}

proc plain {name} {
    string map {\\ ""} $name
}

# ---------------------------------------------------------------- utilization

# The outline, sized at the RTL freeze: its placed cells and macros fill 63%
# of the core.
set planned [expr {($placed_cell_area + $macro_area) / ($core_width * $core_height)}]
verdict outline_utilization [expr {abs($planned - 0.63) <= 0.01}] \
    [format "(cells %.0f + macros %.0f) / core %.0f um2 = %.3f, target 0.63" \
        $placed_cell_area $macro_area [expr {$core_width * $core_height}] $planned]

# Placed: cells, taps and macros over the core, at most 75%. The cells' area
# against the figure that sized the outline is reported, since the outline
# stays fixed when later RTL changes the cell count.
set core [$block getCoreArea]
set core_um2 [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
set cells_um2 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set used [expr {$used + $area}]
    if {![$master isBlock]} {
        set cells_um2 [expr {$cells_um2 + $area}]
    }
}
set placed_utilization [expr {$used / $core_um2}]
verdict placed_utilization [expr {$placed_utilization <= 0.75}] \
    [format "%.3f of the core, at most 0.75" $placed_utilization]
puts [format "report placed_cells: %.0f um2 of cells, outline sized for %.0f um2; utilization %.3f" \
    $cells_um2 $placed_cell_area $placed_utilization]

set ratio [expr {[um [$core dx]] / [um [$core dy]]}]
verdict aspect_ratio [expr {abs($ratio - 1.5) <= 0.01}] [format "core %.3f : 1, target 1.5 : 1" $ratio]

# ---------------------------------------------------------------- macros

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

# Each macro where the plan puts it, with the plan's orientation, and fixed.
set misplaced {}
set planned_count 0
foreach entry $macro_plan {
    lassign $entry pattern master origin_proc slots
    set groups [dict create]
    foreach inst $macros {
        if {[[$inst getMaster] getName] ne $master} continue
        if {[regexp -- $pattern [plain [$inst getName]] -> index]} {
            dict lappend groups $index $inst
        }
    }
    foreach index [dict keys $groups] {
        # In name order, as the macro stage takes them.
        set keyed {}
        foreach inst [dict get $groups $index] {
            lappend keyed [list [$inst getName] $inst]
        }
        set insts {}
        foreach entry [lsort -index 0 $keyed] {
            lappend insts [lindex $entry 1]
        }
        lassign [$origin_proc $index] x0 y0
        foreach inst $insts slot $slots {
            if {$inst eq ""} continue
            incr planned_count
            lassign $slot dx dy orientation
            lassign [$inst getLocation] x y
            set ok [expr {abs([um $x] - $x0 - $dx) < 0.001 && abs([um $y] - $y0 - $dy) < 0.001
                          && [$inst getOrient] eq $orientation
                          && [$inst getPlacementStatus] in {FIRM LOCKED}}]
            if {!$ok} {
                lappend misplaced "[plain [$inst getName]] [$inst getOrient] at [format %.3f,%.3f [um $x] [um $y]]"
            }
        }
    }
}
verdict macro_plan [expr {[llength $misplaced] == 0 && $planned_count == [llength $macros]}] \
    "$planned_count of [llength $macros] macros in the plan; off plan: [expr {[llength $misplaced] ? [join $misplaced {; }] : {none}}]"

# The pin edge (left edge in R0, right edge in MY) faces free space: a strip
# of 2 um in front of it holds no other macro.
set blocked {}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getOrient] in {R0 MX}} {
        set strip [list [expr {[$box xMin] - 2 * $dbu}] [$box yMin] [$box xMin] [$box yMax]]
    } else {
        set strip [list [$box xMax] [$box yMin] [expr {[$box xMax] + 2 * $dbu}] [$box yMax]]
    }
    lassign $strip sx0 sy0 sx1 sy1
    foreach other $macros {
        if {$other eq $inst} continue
        set obox [$other getBBox]
        if {[$obox xMin] < $sx1 && [$obox xMax] > $sx0 && [$obox yMin] < $sy1 && [$obox yMax] > $sy0} {
            lappend blocked "[plain [$inst getName]] by [plain [$other getName]]"
        }
    }
}
verdict macro_pin_edges [expr {[llength $blocked] == 0}] \
    "pin edges facing another macro: [expr {[llength $blocked] ? [join $blocked {; }] : {none}}]"

# Inside the core, no overlap.
set outside {}
set overlaps {}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend outside [plain [$inst getName]]
    }
    foreach other $macros {
        if {[string compare [$inst getName] [$other getName]] >= 0} continue
        set obox [$other getBBox]
        if {[$obox xMin] < [$box xMax] && [$obox xMax] > [$box xMin] && [$obox yMin] < [$box yMax] && [$obox yMax] > [$box yMin]} {
            lappend overlaps "[plain [$inst getName]] / [plain [$other getName]]"
        }
    }
}
verdict macro_bounds [expr {[llength $outside] == 0 && [llength $overlaps] == 0}] \
    "outside the core: [llength $outside]; overlapping pairs: [llength $overlaps]"

# Neighbouring macros abut or stand a few routing pitches apart: a sliver
# between two obstructions breaks the spacing rule on M1 to M4 (first routed
# design: markers at 0.014 um, none at 0.280 um).
set macro_min_gap 0.144   ;# um, 4 M3 pitches
set slivers {}
foreach inst $macros {
    set box [$inst getBBox]
    foreach other $macros {
        if {[string compare [$inst getName] [$other getName]] >= 0} continue
        set obox [$other getBBox]
        set dx [expr {max([$obox xMin] - [$box xMax], [$box xMin] - [$obox xMax])}]
        set dy [expr {max([$obox yMin] - [$box yMax], [$box yMin] - [$obox yMax])}]
        set gap [um [expr {max($dx, $dy)}]]
        if {$gap > 0 && $gap < $macro_min_gap} {
            lappend slivers "[plain [$inst getName]] / [plain [$other getName]] [format %.3f $gap] um"
        }
    }
}
verdict macro_gaps [expr {[llength $slivers] == 0}] \
    [format "pairs closer than %.3f um: %s" $macro_min_gap [expr {[llength $slivers] ? [join $slivers {; }] : {none}}]]

# A register file's M4 pins stand 0.024 um before its M4 supply stripes: a
# via dropped onto a pin from an M5 track puts its M4 pad on the stripe, so
# no M5 track may cross a pin.
set m5_grid [$block findTrackGrid [$tech findLayer M5]]
lassign [$m5_grid getGridPatternX 0] track_origin track_count track_step
set on_track {}
foreach inst $macros {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    set crossed 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        set first [expr {$track_origin + int(ceil(([$pin xMin] - $track_origin) / double($track_step))) * $track_step}]
        if {$first <= [$pin xMax]} {
            incr crossed
        }
    }
    if {$crossed} {
        lappend on_track "[plain [$inst getName]] $crossed pins"
    }
}
verdict regfile_pin_tracks [expr {[llength $on_track] == 0}] \
    "register-file pins under an M5 track: [expr {[llength $on_track] ? [join $on_track {; }] : {none}}]"

# ---------------------------------------------------------------- keep-outs

# No row within a macro's keep-out, so no cell can stand there; no row piece
# shorter than a tap needs.
set intruding 0
set short 0
foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[um [$rbox dx]] < $row_min_width} {
        incr short
    }
    foreach inst $macros {
        set box [$inst getBBox]
        set halo [expr {round($macro_halo * $dbu) - 1}]
        if {[$rbox xMin] < [$box xMax] + $halo && [$rbox xMax] > [$box xMin] - $halo
            && [$rbox yMin] < [$box yMax] + $halo && [$rbox yMax] > [$box yMin] - $halo} {
            incr intruding
        }
    }
}
verdict macro_keep_out [expr {$intruding == 0}] \
    [format "rows within %.3f um of a macro: %d" $macro_halo $intruding]
verdict short_rows [expr {$short == 0}] \
    [format "row pieces under %.1f um: %d" $row_min_width $short]

# Every placed cell within the kit's 30 um of a tap along its row.
set taps_by_row [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_master} {
        lassign [$inst getLocation] x y
        dict lappend taps_by_row $y $x
    }
}
set far 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] eq $tap_master} continue
    lassign [$inst getLocation] x y
    if {![dict exists $taps_by_row $y]} {
        incr far
        continue
    }
    set nearest 1e12
    foreach tap [dict get $taps_by_row $y] {
        set nearest [expr {min($nearest, abs($tap - $x))}]
    }
    if {[um $nearest] > 30.0} {
        incr far
    }
}
verdict tap_distance [expr {$far == 0}] "cells farther than 30 um from a tap in their row: $far"

# ---------------------------------------------------------------- pins

proc edge_of {box die} {
    if {[$box xMin] <= [$die xMin]} { return left }
    if {[$box xMax] >= [$die xMax]} { return right }
    if {[$box yMin] <= [$die yMin]} { return bottom }
    if {[$box yMax] >= [$die yMax]} { return top }
    return inside
}

set die [$block getDieArea]
set wrong {}
set checked 0
foreach entry $pin_plan {
    lassign $entry ports edge stretch
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set match 0
        foreach pattern $ports {
            if {[string match [string map {[ \\[ ] \\]} $pattern] $name]} {
                set match 1
            }
        }
        if {!$match} continue
        incr checked
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set at [edge_of $box $die]
                set layer [[$box getTechLayer] getName]
                set want_layer [expr {$edge in {left right} ? $pin_layer_hor : $pin_layer_ver}]
                set along [expr {$edge in {left right} ? [um [$box yMin]] : [um [$box xMin]]}]
                set in_stretch 1
                if {$stretch ne "*"} {
                    lassign [split $stretch -] from to
                    set in_stretch [expr {$along >= $from - 0.001 && $along <= $to + 0.001}]
                }
                if {$at ne $edge || $layer ne $want_layer || !$in_stretch} {
                    lappend wrong "$name $at $layer [format %.2f $along]"
                }
            }
        }
    }
}
set signal_ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr signal_ports
    }
}
verdict pin_sides [expr {[llength $wrong] == 0 && $checked == $signal_ports}] \
    "$checked of $signal_ports signal ports in the pin plan; off their edge, layer or stretch: [expr {[llength $wrong] ? [join [lrange $wrong 0 9] {; }] : {none}}]"

# ---------------------------------------------------------------- layers

# The limits' top layer (signoff/dmt.limits.toml, [routing]).
set limit_layer M7
if {[file exists signoff/dmt.limits.toml]} {
    regexp {top_layer\s*=\s*"(M[0-9])"} [read [open signoff/dmt.limits.toml]] -> limit_layer
}
set top_level [[$tech findLayer $limit_layer] getRoutingLevel]
set signal_top [lindex [split $signal_layers -] 1]
set clock_top  [lindex [split $clock_layers -] 1]
set settings_ok [expr {$top_layer eq $limit_layer && $signal_top eq $limit_layer
                       && $clock_top eq $limit_layer && $supply_pin_layer eq $limit_layer}]

# Nothing drawn above it: pins and the power grid.
set above {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                lappend above [$bterm getName]
            }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            set layer [$sbox getTechLayer]
            if {$layer ne "NULL" && $layer ne "" && [$layer getRoutingLevel] > $top_level} {
                lappend above "[$net getName] [$layer getName]"
            }
        }
    }
}
verdict routing_layers [expr {$settings_ok && [llength $above] == 0}] \
    "limit $limit_layer; signals $signal_layers, clocks $clock_layers, supply pins $supply_pin_layer; shapes above: [llength $above]"

# ---------------------------------------------------------------- scan

proc net_source {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    return ""
}

# Follows a net back through buffers, inverters and clock gates to a port.
# The scan_en tree's spine chains its top buffers (one per 64 um bin of the
# core, about 50), so the walk allows 100 stages before it gives up.
proc port_behind {net} {
    for {set depth 0} {$depth < 100} {incr depth} {
        if {$net eq "" || $net eq "NULL"} {
            return ""
        }
        set source [net_source $net]
        if {$source eq ""} {
            return ""
        }
        if {[string match "*dbBTerm*" $source]} {
            return [$source getName]
        }
        set inst [$source getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match BUF* $master] || [string match INV* $master] || [string match CKINV* $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# The scan mux in front of a plain flop's D (an AO22 whose Y reaches D,
# through buffers only), or empty. Reset synchronisers' flops have no scan
# twin in the kit and shift through such a mux (specification, Reset, test
# and clock gating).
proc scan_mux {inst} {
    if {![string match DFF* [[$inst getMaster] getName]]} {
        return ""
    }
    set d [$inst findITerm D]
    if {$d eq "NULL" || $d eq ""} {
        return ""
    }
    set net [$d getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        if {$net eq "" || $net eq "NULL"} {
            return ""
        }
        set source [net_source $net]
        if {$source eq "" || [string match "*dbBTerm*" $source]} {
            return ""
        }
        set driver [$source getInst]
        set master [[$driver getMaster] getName]
        if {[string match AO22* $master]} {
            return $driver
        }
        if {![string match BUF* $master] && ![string match HB* $master]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# The flop whose D a scan mux reaches, through buffers only, or empty.
proc mux_flop {mux} {
    set queue [list [[$mux findITerm Y] getNet]]
    for {set step 0} {$step < 16 && [llength $queue]} {incr step} {
        set queue [lassign $queue net]
        if {$net eq "" || $net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match DFF* $master] && [[$iterm getMTerm] getName] eq "D"} {
                return $inst
            }
            if {[string match BUF* $master] || [string match HB* $master]} {
                lappend queue [[$inst findITerm Y] getNet]
            }
        }
    }
    return ""
}

# Every flip-flop of the design: scan flops, and plain flops behind a scan
# mux, by name with the clock port behind them; plain flops without a mux
# are counted apart.
set scan_flops [dict create]
set muxed 0
set unscanned 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
        dict set scan_flops [$inst getName] [port_behind [[$inst findITerm CLK] getNet]]
    } elseif {[string match DFF* $master]} {
        if {[scan_mux $inst] ne ""} {
            dict set scan_flops [$inst getName] [port_behind [[$inst findITerm CLK] getNet]]
            incr muxed
        } else {
            incr unscanned
        }
    }
}

# What a net reaches through buffers and inverters (which repair and port
# buffering put in): the flops whose scan input (SI, or B2 of a scan mux) it
# drives and the ports, and how many inverters lie on the way to each.
proc reached {net} {
    set found {}
    set queue [list [list $net 0]]
    set visited [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net inversions
        if {$net eq "" || $net eq "NULL" || [dict exists $visited [$net getName]]} continue
        dict set visited [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [list port [$bterm getName] $inversions]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI"} {
                lappend found [list flop $inst $inversions]
            } elseif {[string match AO22* $master] && $pin eq "B2"} {
                set flop [mux_flop $inst]
                if {$flop ne ""} {
                    lappend found [list flop $flop $inversions]
                }
            } elseif {[string match BUF* $master] || [string match HB* $master]} {
                lappend queue [list [[$inst findITerm Y] getNet] $inversions]
            } elseif {[string match INV* $master] || [string match CKINV* $master]} {
                lappend queue [list [[$inst findITerm Y] getNet] [expr {$inversions + 1}]]
            }
        }
    }
    return $found
}

# The pins that carry scan_en to a flop: SE of a scan flop; B1 of a plain
# flop's scan mux and the input of the inverter that drives the mux's A1.
proc enable_pins {inst} {
    set mux [scan_mux $inst]
    if {$mux eq ""} {
        return [list [$inst findITerm SE]]
    }
    set pins [list [$mux findITerm B1]]
    set source [net_source [[$mux findITerm A1] getNet]]
    if {$source eq "" || [string match "*dbBTerm*" $source]
        || ![string match INV* [[[$source getInst] getMaster] getName]]} {
        lappend pins ""
    } else {
        lappend pins [[$source getInst] findITerm A]
    }
    return $pins
}

# A flop's functional data net: D, or its scan mux's A2.
proc data_net {inst} {
    set mux [scan_mux $inst]
    if {$mux ne ""} {
        return [[$mux findITerm A2] getNet]
    }
    return [[$inst findITerm D] getNet]
}

# Where a flop's functional data comes from, through buffers and inverters
# only: port, same (a flop of its clock, with that flop), other (a flop of
# another clock) or none.
proc data_source {inst} {
    global scan_flops
    set net [data_net $inst]
    for {set depth 0} {$depth < 4 && $net ne "" && $net ne "NULL"} {incr depth} {
        set source [net_source $net]
        if {$source eq ""} break
        if {[string match "*dbBTerm*" $source]} {
            return port
        }
        set driver [$source getInst]
        if {[dict exists $scan_flops [$driver getName]]} {
            if {[dict get $scan_flops [$driver getName]] eq [dict get $scan_flops [$inst getName]]} {
                return [list same $driver]
            }
            return other
        }
        set dmaster [[$driver getMaster] getName]
        if {![string match BUF* $dmaster] && ![string match HB* $dmaster] && ![string match INV* $dmaster] && ![string match CKINV* $dmaster]} break
        set net [[$driver findITerm A] getNet]
    }
    return none
}

# Whether a flop has an asynchronous set or reset pin, and whether it comes
# from a port through buffers and inverters.
proc has_async {inst} {
    foreach pin {SETN RESETN} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && $iterm ne ""} {
            return 1
        }
    }
    return 0
}
proc async_from_port {inst} {
    foreach pin {SETN RESETN} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || $iterm eq ""} continue
        if {[port_behind [$iterm getNet]] ne ""} {
            return 1
        }
    }
    return 0
}

# A synchroniser's first stage: its data comes from a flop of another clock
# or from a port; or, in a reset synchroniser, its asynchronous set or reset
# comes from a port and its data from no flop of its own clock.
proc is_first_stage {inst} {
    set from [lindex [data_source $inst] 0]
    if {$from in {port other}} {
        return 1
    }
    return [expr {[async_from_port $inst] && $from ne "same"}]
}

# Walk each chain from its scan input: the flop's scan input, its QN, the
# next scan input. Each flop's predecessor on its chain is kept.
set lengths {}
set mixed 0
set sync_ends 0
set seen 0
set broken {}
set enable_off 0
set inverted_links 0
set before_on_chain [dict create]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set domains {}
    set last ""
    set ends_at_port 0
    while {$net ne "" && $net ne "NULL"} {
        set next ""
        foreach hit [reached $net] {
            lassign $hit kind what inversions
            if {$kind eq "flop"} {
                set next $what
            } elseif {$what eq "scan_out\[$chain\]"} {
                set ends_at_port 1
            } else {
                continue
            }
            if {$inversions % 2} {
                incr inverted_links
            }
        }
        if {$next eq ""} break
        if {![dict exists $scan_flops [$next getName]]} {
            # A scan input that leads to no flop of the list: the walk stops.
            lappend broken $chain
            break
        }
        incr length
        incr seen
        dict set before_on_chain [$next getName] [expr {$last eq "" ? "" : [$last getName]}]
        set last $next
        set domain [dict get $scan_flops [$next getName]]
        if {$domain ni $domains} {
            lappend domains $domain
        }
        foreach pin [enable_pins $next] {
            if {$pin eq "" || [port_behind [$pin getNet]] ne "scan_en"} {
                incr enable_off
            }
        }
        set net [[$next findITerm QN] getNet]
        if {$length > 100000} break
    }
    if {!$ends_at_port} {
        lappend broken $chain
    }
    if {[llength $domains] > 1} {
        incr mixed
    }
    # The last flop is no synchroniser's first stage.
    if {$last ne "" && [is_first_stage $last]} {
        incr sync_ends
    }
    lappend lengths $length
}
set broken [lsort -unique $broken]

# Reset synchronisers: every flop with an asynchronous set or reset is a
# stage of one, behind a scan mux. A later stage (its data from a muxed flop
# of its own clock) follows that stage before on its chain, so the first
# stage's output reaches the second stage's mux alone. A flop with an
# asynchronous pin in no pair, or a pair apart, fails.
set async_flops 0
set pairs 0
set apart {}
set unpaired {}
set in_pair [dict create]
dict for {name domain} $scan_flops {
    set inst [$block findInst $name]
    if {![has_async $inst]} continue
    lassign [data_source $inst] from driver
    if {$from ne "same" || [scan_mux $inst] eq "" || [scan_mux $driver] eq "" || ![has_async $driver]} continue
    incr pairs
    dict set in_pair $name 1
    dict set in_pair [$driver getName] 1
    set previous [expr {[dict exists $before_on_chain $name] ? [dict get $before_on_chain $name] : "off the chains"}]
    if {$previous ne [$driver getName]} {
        lappend apart "[plain $name] after [plain $previous]"
    }
}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match DFF* $master] || ![has_async $inst]} continue
    incr async_flops
    if {![dict exists $in_pair [$inst getName]]} {
        lappend unpaired [plain [$inst getName]]
    }
}

set longest [tcl::mathfunc::max {*}$lengths]
set total [expr {[dict size $scan_flops] + $unscanned}]
verdict scan_chain_length [expr {$longest <= $max_chain}] \
    "$scan_chains chains, longest $longest flops, at most $max_chain; $total flip-flops need [expr {int(ceil($total / double($max_chain)))}] chains or more"
verdict scan_chain_cover [expr {$seen == $total && [llength $broken] == 0 && $unscanned == 0}] \
    "$seen of $total flip-flops on chains ($muxed through a scan mux); chains not reaching their scan_out: [llength $broken]; plain flops without a scan mux: $unscanned"
verdict scan_chain_polarity [expr {$inverted_links == 0}] "links through an odd number of inverters: $inverted_links"
verdict scan_chain_domains [expr {$mixed == 0}] "chains with two clocks: $mixed"
verdict scan_chain_ends [expr {$sync_ends == 0}] "chains ending on a synchroniser's first stage: $sync_ends"
verdict scan_enable [expr {$enable_off == 0}] "scan enable pins (SE, or a scan mux's select and its inverter) not on the scan_en tree: $enable_off"
verdict scan_sync_pairs [expr {$pairs > 0 && [llength $apart] == 0 && [llength $unpaired] == 0}] \
    "$pairs reset synchroniser pairs ($async_flops flops with an asynchronous set or reset); later stage apart from its stage before: [expr {[llength $apart] ? [join $apart {; }] : {none}}]; in no pair: [expr {[llength $unpaired] ? [join $unpaired {; }] : {none}}]"

puts "check_floorplan: $passed passed, $failed failed"
exit [expr {$failed > 0}]
