# Bad case for the floorplan check (scripts/check_floorplan.tcl): the outline
# sized for a third more cell area than placement put in, as if synthesis had
# grown after the outline was fixed. The core then holds cells and macros at
# 0.70 of its area, off the 0.63 target.
#
#   outline_utilization: (cells x 1.33 + macros) / core about 0.70
#   outline_cell_area:   the placed cells 25% off the figure that sized it

set placed_cell_area [expr {$placed_cell_area * 1.33}]
puts "bad_utilization case: the outline's cell area raised to [format %.0f $placed_cell_area] um2"
