# Opens a stage: the block's settings, the libraries, and the previous
# stage's database (or the netlist, for the first stage). Every stage file
# sources this first.
#
#   DMT_BLOCK    the block's folder (setup.tcl, floorplan.tcl)
#   DMT_IN       previous stage's .odb, or the synthesized netlist (.v)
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

# A fixed thread count keeps every run repeatable.
set_thread_count $threads

if {[file extension $stage_in] eq ".v"} {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
} else {
    read_db $stage_in
}

# Standard cells first: they set the units (ps, fF).
foreach lib [concat $slow_libs $macro_libs] {
    read_liberty $lib
}

if {[file extension $stage_in] eq ".v"} {
    read_verilog $stage_in
    link_design $design
}

# Functional mode at the slow corner, ideal clocks until the tree is built.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 0
read_sdc $sdc_file
source $rc_tcl
set_dont_use $dont_use

# Prints a stage's figures in one line each, for the log excerpts.
proc stage_figure {name value unit} {
    puts [format "FIGURE %-28s %s %s" $name $value $unit]
}
