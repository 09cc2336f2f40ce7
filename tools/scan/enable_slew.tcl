# Scan enable slew: the worst transition on every pin of the scan_en tree
# (the port's net, the tree's buffers and every SE pin it reaches) at SS,
# against the kit's limit of 320 ps that the constraints set on every pin.
#
# scan_en is under case analysis in both modes, and the timer gives a
# constant net neither wire nor transition, so the report lifts the case
# analysis first: the tree's own electrical figures are what count.
#
#   DMT_DB     the database (placed or routed)
#   DMT_SPEF   optional: the routed design's parasitics; without it, wires
#              are estimated from places
#   DMT_BLOCK  the block's folder (setup.tcl, floorplan.tcl)
#   DMT_SDC    the block's constraints
#   DMT_CASE   optional: a case file sourced after loading, which may change
#              the design (tests/cases/scan/)
#
# Prints the worst pins, the worst slew by level and one verdict line;
# exits 1 when a pin is over the limit or when no tree is found.

source $::env(DMT_BLOCK)/setup.tcl
source $::env(DMT_BLOCK)/floorplan.tcl
read_db $::env(DMT_DB)
foreach lib [concat $slow_libs $macro_libs] {
    read_liberty $lib
}

if {[info exists ::env(DMT_CASE)] && $::env(DMT_CASE) ne ""} {
    puts "case: $::env(DMT_CASE)"
    source $::env(DMT_CASE)
}

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(DMT_SDC)
source $rc_tcl
unset_case_analysis [get_ports scan_en]

if {[info exists ::env(DMT_SPEF)] && $::env(DMT_SPEF) ne ""} {
    read_spef $::env(DMT_SPEF)
    set wires "extracted, $::env(DMT_SPEF)"
} else {
    estimate_parasitics -placement
    set wires "estimated from places"
}

set limit 320.0   ;# ps, the kit's limit (constraints, every port)
set aim   250.0   ;# ps, the tree's design aim: margin for extraction at sign-off

# The tree's nets: the port's and every buffer's output, by their names
# (flow, scan stitch stage), and the nets of the far pins' buffers (flow,
# ECO stage). Level is the buffer level that drives the net.
set block [ord::get_db_block]
set rows {}
set nets 0
foreach net [$block getNets] {
    set name [$net getName]
    if {$name eq "scan_en"} {
        set level port
    } elseif {[regexp {^scan_en_tree_(spine|[0-9]+)_[0-9]+_out$} $name -> level]} {
    } elseif {[string match {scan_en_far*} $name]} {
        set level far
    } else {
        continue
    }
    incr nets
    foreach pin [get_pins -of_objects [get_nets $name]] {
        set slew [get_property $pin slew_max]
        lappend rows [list [get_full_name $pin] $level $slew]
    }
}
if {$nets < 2 || [llength $rows] == 0} {
    puts "FAIL scan_enable_slew      no scan_en tree found ($nets nets)"
    exit 1
}

set rows [lsort -real -decreasing -index 2 $rows]
puts "wires: $wires"
puts "worst pins at SS:"
foreach row [lrange $rows 0 9] {
    lassign $row pin level slew
    puts [format "  %-50s level %-4s %6.1f ps" $pin $level $slew]
}

# Worst by the level of the net that the pin sits on.
set worst_of [dict create]
set over 0
set over_aim 0
foreach row $rows {
    lassign $row pin level slew
    if {![dict exists $worst_of $level] || $slew > [dict get $worst_of $level]} {
        dict set worst_of $level $slew
    }
    if {$slew > $limit} {
        incr over
    }
    if {$slew > $aim} {
        incr over_aim
    }
}
puts "worst slew by driving level:"
foreach level [lsort -dictionary [dict keys $worst_of]] {
    puts [format "  %-5s %6.1f ps" $level [dict get $worst_of $level]]
}

set worst [lindex $rows 0 2]
set detail [format "%d nets, %d pins; worst %.1f ps at %s; over %.0f ps: %d; over %.0f ps: %d" \
    $nets [llength $rows] $worst [lindex $rows 0 0] $limit $over $aim $over_aim]
if {$over == 0} {
    puts "PASS scan_enable_slew      $detail"
    exit 0
}
puts "FAIL scan_enable_slew      $detail"
exit 1
