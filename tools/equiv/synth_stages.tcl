# The flow's synthesis (tools/synth.tcl) with its inner stages and hints kept
# for the equivalence check. Run as: gatesyn tools/equiv/synth_stages.tcl,
# with the environment of tools/tools.mk and
#
#   DMT_OUT     output folder (netlist and reports), apart from the flow's
#   DMT_HINTS   output folder of the hints, which hold the stages
#
# Stages and hints leave the netlist as it is (gatesyn manual, synthesize
# -stages); make equiv-synth still compares this netlist with the flow's
# before it proves the flow's.

set hints_dir  $::env(DMT_HINTS)
set stages_dir [file dirname $hints_dir]/stages

# The flow's call of synthesize, with the stages kept and the hints written
# after it. The flow sets the register policy before it, as write_hints
# needs. The hints folder holds a copy of the stages, so the stages' own
# folder goes.
rename synthesize flow_synthesize
proc synthesize {args} {
    flow_synthesize {*}$args -stages $::stages_dir
    write_hints $::hints_dir
    file delete -force $::stages_dir
}

source [file join [file dirname [info script]] .. synth.tcl]
