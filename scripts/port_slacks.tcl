# Slack of every data port under the hand-off check's reference constraints
# (scripts/handoff_reference.sdc), on the routed block or on its timing model.
#
#   DMT_SIDE     block: the routed database with one corner's SPEF, in the
#                place-and-route tool
#                model: the Liberty model in a wrapper, in timing analysis
#   DMT_CORNER   ss or ff
#   DMT_HANDOFF  folder of the hand-off views (dmt_CORNER.spef, dmt_CORNER.lib)
#   DMT_WRAPPER  model side: the wrapper netlist (scripts/handoff_check.py wrapper)
#   DMT_DB       block side: the routed database
#   DMT_TABLE    the table to write: port, setup and hold slack, ps
#
# A port without a timed path gets '-' on that side.

set side    $::env(DMT_SIDE)
set corner  $::env(DMT_CORNER)
set handoff $::env(DMT_HANDOFF)
set here    [file dirname [info script]]

if {$side eq "block"} {
    source $::env(DMT_BLOCK)/setup.tcl
    source $::env(DMT_BLOCK)/clock.tcl
    set_thread_count $threads
    if {$corner eq "ss"} {
        set corner_libs $slow_libs
    } else {
        set corner_libs $fast_libs
    }
    read_db $::env(DMT_DB)
    foreach lib [concat $corner_libs $macro_libs] {
        read_liberty $lib
    }
    source $rc_tcl
    read_spef $handoff/dmt_$corner.spef
} elseif {$side eq "model"} {
    read_liberty $handoff/dmt_$corner.lib
    read_verilog $::env(DMT_WRAPPER)
    link_design dmt_top
} else {
    puts "port_slacks: no side '$side'; block or model"
    exit 1
}

read_sdc $here/handoff_reference.sdc

# The macros' own 10% (the block's constraints, derates), on the block side,
# where they are; the 5% on cells and nets is in the reference constraints.
if {$side eq "block"} {
    set macro_cells [get_lib_cells {*/fakeram7_64x256 */fakeram7_64x28 */fakeregfile_128x64}]
    set_timing_derate -early 0.90 -cell_delay $macro_cells
    set_timing_derate -late  1.10 -cell_delay $macro_cells
}

# Worst slack through a port, in ps, or '-' where no path is timed. The
# properties are in the session's time unit, which is ps on both sides.
proc port_slack {port side} {
    set value [get_property $port slack_$side]
    if {$value eq "" || abs($value) > 1e20} {
        return "-"
    }
    return [format "%.2f" $value]
}

set table [open $::env(DMT_TABLE) w]
puts $table "# port direction setup_slack_ps hold_slack_ps ($side, $corner)"
set rows 0
set names {}
foreach object [get_ports *] {
    lappend names [get_full_name $object]
}
foreach port [lsort $names] {
    if {$port in {clk rclk}} continue
    set object [get_ports $port]
    # Supply ports carry no timing.
    if {[get_property $object direction] in {power ground}} continue
    puts $table [format "%s %s %s %s" $port [get_property $object direction] \
        [port_slack $object max] [port_slack $object min]]
    incr rows
}
close $table
puts "port_slacks: $rows ports ($side, $corner) in $::env(DMT_TABLE)"
