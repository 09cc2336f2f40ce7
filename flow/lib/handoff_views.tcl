# Hand-off views of the layout: the block's LEF abstract and the routed
# netlist twice, from the routed database that sign-off judges. Timing views
# are written one corner a session (flow/lib/handoff_model.tcl).
#
#   DMT_HANDOFF  folder of the hand-off views
#
# Writes dmt.lef, dmt.v (logic cells only) and dmt_physical.v (every
# instance, fillers and taps too, with the supply connections).

source [file dirname [info script]]/open.tcl

set handoff $::env(DMT_HANDOFF)
file mkdir $handoff
set block [ord::get_db_block]

# ---------------------------------------------------------------- abstract

# Each layer that the block uses is blocked over the whole outline: M1 to M7
# carry cells, signals and the grid, and a top may route nothing over the
# block below M8. Pins keep their own shapes on their edge. M8 and M9 hold
# no shape of the block and stay free for the chip's grid.
write_abstract_lef -bloat_occupied_layers $handoff/$design.lef

# ---------------------------------------------------------------- netlists

# Cells that hold no logic: the fillers of every Vt flavour and the taps.
set physical_cells {}
foreach vt $vt_list {
    lappend physical_cells FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}
lappend physical_cells $tap_master

# For simulation, equivalence and timing at the top: logic cells only.
write_verilog -remove_cells $physical_cells $handoff/$design.v

# For the top's LVS and power connection: every instance with its supplies.
write_verilog -include_pwr_gnd $handoff/${design}_physical.v

# Counts for the notes: instances in each netlist.
set physical 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $physical_cells} {
        incr physical
    }
}
stage_figure handoff_instances [llength [$block getInsts]] count
stage_figure handoff_physical_instances $physical count
