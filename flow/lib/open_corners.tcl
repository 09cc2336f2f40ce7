# Opens a stage after placement at two corners: SS for setup and FF for hold
# (flow/dmt/clock.tcl). Stages from the clock tree on source this in place of
# open.tcl, whose single corner can't be split once its Liberty is read.
#
#   DMT_BLOCK    the block's folder (setup.tcl, floorplan.tcl, clock.tcl)
#   DMT_IN       previous stage's .odb
#   DMT_OUT      this stage's .odb
#   DMT_REPORTS  folder for this stage's reports
#   DMT_SDC      the block's constraints

set block_dir $::env(DMT_BLOCK)
set stage_in  $::env(DMT_IN)
set stage_out $::env(DMT_OUT)
set reports   $::env(DMT_REPORTS)
set sdc_file  $::env(DMT_SDC)
file mkdir $reports

source $block_dir/setup.tcl
source $block_dir/floorplan.tcl
source $block_dir/clock.tcl

# A fixed thread count keeps every run repeatable.
set_thread_count $threads

define_corners {*}$corners
read_db $stage_in

# Standard cells first at each corner: they set the units (ps, fF).
foreach lib [concat $slow_libs $macro_libs] {
    read_liberty -corner ss $lib
}
foreach lib [concat $fast_libs $macro_libs] {
    read_liberty -corner ff $lib
}

# Functional mode. The stage sets ::clock_tree_built and reads the
# constraints again once the tree stands.
set ::env(SIGNOFF_MODE) func
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}
read_sdc $sdc_file
source $rc_tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use

# Prints a stage's figures in one line each, for the log excerpts.
proc stage_figure {name value unit} {
    puts [format "FIGURE %-28s %s %s" $name $value $unit]
}

# Worst slack at one corner in ps: side max for setup, min for hold.
proc corner_slack {corner side} {
    with_output_to_variable text {
        report_checks -path_delay $side -scenes $corner -group_path_count 1 -format end -digits 1
    }
    set worst ""
    foreach line [split $text \n] {
        if {[regexp {\s(-?[0-9]+\.[0-9])\s*\(?(MET|VIOLATED)?\)?\s*$} $line -> slack]} {
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
    }
    return $worst
}

# Hold repair at FF with the kit's hold buffers alone (flow/dmt/clock.tcl,
# hold_cells): the other buffers are barred for its length.
proc repair_hold {} {
    global hold_cells hold_margin hold_buffer_percent
    unset_dont_use $hold_cells
    set_dont_use {BUF*}
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -warn_on_max_buffer_count
    unset_dont_use {BUF*}
    set_dont_use $hold_cells
}
