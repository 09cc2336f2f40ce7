# Hand-off timing view of one corner: the routed database extracted, its
# SPEF, and the block as one Liberty cell. One corner a session: with both
# corners loaded, the fast view takes the slow corner's clock-to-output,
# which would hide hold misses at the top.
#
#   DMT_HANDOFF    folder of the hand-off views
#   DMT_CORNER     ss or ff (flow/dmt/clock.tcl, corners)
#   DMT_MODEL_SDC  the block's constraints without the driving cells and
#                  without the mode's case analysis (scripts/model_sdc.py)
#
# Writes dmt_CORNER.spef and dmt_CORNER.lib.

set block_dir $::env(DMT_BLOCK)
set stage_in  $::env(DMT_IN)
set handoff   $::env(DMT_HANDOFF)
set corner    $::env(DMT_CORNER)
file mkdir $handoff

source $block_dir/setup.tcl
source $block_dir/floorplan.tcl
source $block_dir/clock.tcl

set_thread_count $threads

# ---------------------------------------------------------------- corner

# This corner's cells and the macros' typical views, cells first: they set
# the units (ps, fF).
if {$corner eq "ss"} {
    set corner_libs $slow_libs
} elseif {$corner eq "ff"} {
    set corner_libs $fast_libs
} else {
    puts "handoff_model: no corner '$corner'; ss or ff"
    exit 1
}
read_db $stage_in
foreach lib [concat $corner_libs $macro_libs] {
    read_liberty $lib
}

# ---------------------------------------------------------------- constraints

# Functional clocks with the tree built: port budgets are moved aside by the
# model writer, and the top sets its own. The driving cell would count into
# every arc, the clock port's too (25 ps), so the model SDC has none.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
source $rc_tcl

# ---------------------------------------------------------------- parasitics

# The kit's extraction rules have one RC corner: both corners' SPEF hold the
# same wires, timed with each corner's cells.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
write_spef $handoff/${design}_$corner.spef

read_sdc $::env(DMT_MODEL_SDC)

# The mean clock arrival at the registers from an ideal edge at each clock
# port: the latency from which the block's port budgets count, for the notes.
foreach clock {clk rclk} {
    puts [format "FIGURE %-28s %.1f ps" handoff_mean_arrival_${clock}_$corner [mean_clock_arrival $clock]]
}

# ---------------------------------------------------------------- model

write_timing_model -library_name ${design}_$corner -cell_name $design $handoff/${design}_$corner.lib
puts [format "FIGURE %-28s %s %s" handoff_model_$corner [file size $handoff/${design}_$corner.lib] bytes]
