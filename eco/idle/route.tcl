# Routes an ECO's changed nets with every other net's wires held: in this
# session, read from the DEF, each held net becomes special and its wires
# special wires, which the router takes as fixed metal and never moves.
#
#   DMT_DEF      the layout
#   DMT_NETS     the nets to route, one a line; wires they have are kept
#   DMT_ROUTED   DEF to write, and beside it (.nets) the nets routed
#   DMT_REPORTS  folder for the router's reports
#   DMT_ROUTE_SEED  the router's seed (default 0)

set reports $::env(DMT_REPORTS)
file mkdir $reports

source $::env(DMT_BLOCK)/setup.tcl
set_thread_count $threads

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(DMT_DEF)
set block [ord::get_db_block]

proc plain {name} {
    return [string map {\\ {}} $name]
}

set changed [dict create]
set file [open $::env(DMT_NETS)]
foreach name [split [string trim [read $file]] \n] {
    dict set changed $name 1
}
close $file

# ---------------------------------------------------------------- hold

# A held net's wire becomes special wires, shape by shape: segments and
# patches as rectangles on their layer, vias as vias at their origin.
set path_itr   [odb::dbWirePathItr]
set path       [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]

proc hold_net {net} {
    global path_itr path path_shape
    set wire [$net getWire]
    $net setSpecial
    if {$wire eq "NULL" || $wire eq ""} {
        return 0
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes 0
    $path_itr begin $wire
    while {[$path_itr getNextPath $path]} {
        while {[$path_itr getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL" || $via eq ""} {
                    set via [$shape getVia]
                }
                set box [$via getBBox]
                odb::dbSBox_create $swire $via \
                    [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] \
                    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
            incr shapes
        }
    }
    odb::dbWire_destroy $wire
    return $shapes
}

set held 0
set held_shapes 0
set held_nets {}
set routed {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[dict exists $changed [plain [$net getName]]]} {
        lappend routed $net
        continue
    }
    incr held_shapes [hold_net $net]
    lappend held_nets $net
    incr held
}
if {[llength $routed] != [dict size $changed]} {
    error "route: [expr {[dict size $changed] - [llength $routed]}] nets to route are not in the DEF"
}
puts "route: $held nets held with $held_shapes shapes, [llength $routed] nets to route"

# Keep-outs at earlier rounds' markers: the router takes a held net's
# special wires as fixed metal but does not keep a new wire's end out of
# their line-end zones, which the check of the spliced layout then marks.
set keep_outs 0
if {[info exists ::env(DMT_KEEP_OUTS)] && [file exists $::env(DMT_KEEP_OUTS)]} {
    set tech [[ord::get_db] getTech]
    set file [open $::env(DMT_KEEP_OUTS)]
    foreach line [split [string trim [read $file]] \n] {
        if {$line eq ""} continue
        lassign $line name x0 y0 x1 y1
        set layer [$tech findLayer $name]
        if {$layer eq "NULL" || $layer eq ""} {
            error "route: no layer $name for a keep-out"
        }
        odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
        incr keep_outs
    }
    close $file
}
puts "route: $keep_outs keep-outs"

# ---------------------------------------------------------------- route

# The flow's layers and its tenth of each signal layer's tracks left to
# detailed routing (flow/lib/route.tcl).
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.10

# A new cell's pin can lie under held wires on every way in, so that the
# router finds no access point for it.
# The route then stops, and the cell is named beside the DEF (.blocked), so
# that the ECO can move it to another free site.
set route_time_limit 1800   ;# s of wall time
set route_seed [expr {[info exists ::env(DMT_ROUTE_SEED)] ? $::env(DMT_ROUTE_SEED) : 0}]
global_route -congestion_report_file $reports/congestion.rpt
set route_text ""
set failed [catch {
    with_output_to_variable route_text {
        detailed_route -output_drc $reports/drc.rpt -droute_time_limit $route_time_limit \
            -or_seed $route_seed -verbose 1
    }
} message]
puts $route_text
if {$failed} {
    if {[regexp {No access point for (\S+)/(\S+) } "$message $route_text" -> inst_name pin_name]} {
        set file [open $::env(DMT_ROUTED).blocked w]
        puts $file $inst_name
        close $file
        puts "route: no way into $inst_name/$pin_name"
    }
    error $message
}
set unmended [finish_route]
puts "FIGURE route_finish_remaining $unmended count"

# The router's check of the whole layout. Held wires stand here as one
# rectangle a segment, whose ends and small areas the merged wires don't
# have, so most markers are false here; those that name a routed net are
# counted apart. The ECO judges the spliced layout with the router's check.
set routed_names [lmap net $routed {plain [$net getName]}]
detailed_route -check_only -output_drc $reports/drc_check.rpt
set markers 0
set violations 0
set text [open $reports/drc_check.rpt]
while {[gets $text line] >= 0} {
    if {[string match "violation type*" $line]} {
        incr markers
    } elseif {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
        foreach source [split $sources] {
            if {[regexp {^net:(.+)$} $source -> name] && [lsearch -exact $routed_names [plain $name]] >= 0} {
                incr violations
                break
            }
        }
    }
}
close $text
puts "FIGURE route_markers $markers count"
puts "FIGURE route_violations $violations count"

# ASAP7 has no antenna rules, so this finds nothing; a rule that a changed
# net breaks stops the ECO, since the kit has no diode to mend it.
set antennas 0
foreach net $routed {
    incr antennas [check_antennas -net [$net getName]]
}
puts "FIGURE route_antenna_violations $antennas count"

set faults [check_wiring]
puts "FIGURE route_wiring_faults $faults count"
if {$antennas || $faults} {
    error "route: $antennas antenna violations, $faults wiring faults"
}

# Held nets are written in both sections, so the routed nets are named
# beside the DEF.
write_def $::env(DMT_ROUTED)
set file [open $::env(DMT_ROUTED).nets w]
puts $file [join $routed_names \n]
close $file
