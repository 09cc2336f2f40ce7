# Stage final: filler cells in every free site, supply connections, the
# final checks, and the routed design for sign-off: the database, a DEF, the
# netlist and SPEF under DMT_FINAL, then timing at both corners on extracted
# wires.
#
#   DMT_FINAL  folder of the sign-off files (dmt.def, dmt.v, dmt.spef)

set ::clock_tree_built 1
source [file dirname [info script]]/open_corners.tcl

set block [ord::get_db_block]
set final_dir $::env(DMT_FINAL)
file mkdir $final_dir

# ---------------------------------------------------------------- fill

# Sign-off's deck wants every row filled. Plain fillers only: decap cells put
# in after routing can break spacing to the wires over them.
set fillers {}
foreach vt $vt_list {
    lappend fillers FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

# ---------------------------------------------------------------- checks

# Every net routed and joined by metal, every supply net whole, the router's
# own rule check on the finished layout.
set wiring_faults [check_wiring]
stage_figure wiring_faults $wiring_faults count

foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $reports/grid_$net.rpt
}

drt::check_drc -output_file $reports/drc.rpt
set markers 0
if {[file exists $reports/drc.rpt]} {
    set text [open $reports/drc.rpt]
    while {[gets $text line] >= 0} {
        if {[string match "violation type*" [string trim $line]]} {
            incr markers
        }
    }
    close $text
}
stage_figure drc_markers $markers count

# ---------------------------------------------------------------- sign-off files

# Database and DEF before extraction, which drops the router's patches.
write_db $stage_out
write_def $final_dir/$design.def
# The netlist without the fillers, which hold no logic.
write_verilog -remove_cells $fillers $final_dir/$design.v

# ---------------------------------------------------------------- timing

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
write_spef $final_dir/$design.spef

source [file dirname [info script]]/stage_reports.tcl
