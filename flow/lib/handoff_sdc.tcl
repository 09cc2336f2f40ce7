# Hand-off constraints of one mode: the block's SDC as the routed design
# reads it at SS, with each port budget's reference register resolved, so
# that a top times the block's ports without the sign-off helper.
#
#   DMT_HANDOFF  folder of the hand-off views
#   DMT_MODE     func or shift
#   DMT_SPEF     the SS extraction (flow/lib/handoff_model.tcl)
#
# Writes dmt_MODE.sdc.

set block_dir $::env(DMT_BLOCK)
set stage_in  $::env(DMT_IN)
set handoff   $::env(DMT_HANDOFF)
set mode      $::env(DMT_MODE)

source $block_dir/setup.tcl
source $block_dir/floorplan.tcl

set_thread_count $threads

read_db $stage_in
foreach lib [concat $slow_libs $macro_libs] {
    read_liberty $lib
}

# The reference register of each budget is the one nearest the mean clock
# arrival, which needs the extracted tree.
source $rc_tcl
read_spef $::env(DMT_SPEF)

if {$mode ni {func shift}} {
    puts "handoff_sdc: no mode '$mode'; func or shift"
    exit 1
}
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(DMT_SDC)

write_sdc -digits 3 $handoff/${design}_$mode.sdc
