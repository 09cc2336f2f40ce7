# Bad case for the floorplan check (scripts/check_floorplan.tcl): the outline's
# sizing figure raised by a third, so that the frozen core holds cells and
# macros at 0.70 of its area by that figure, off the 0.63 target.
#
#   outline_utilization: (cells x 1.33 + macros) / core about 0.70

set placed_cell_area [expr {$placed_cell_area * 1.33}]
puts "bad_utilization case: the outline's cell area raised to [format %.0f $placed_cell_area] um2"
