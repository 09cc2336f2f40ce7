# Bad case for the lane stage report (scripts/lane_stages.tcl): the routed
# design with two faults, each of which the report must fail.
#
#   1. negative slack in every group: the setup uncertainty of clk grows by
#      one whole period (952 ps), which leaves no time for any path, so each
#      group's worst path misses.
#   2. a group that matches no pin: a stage 4 register named stage4b_*,
#      which the lane does not have.
#
# The report must print FAIL for all its groups and the added one.

# 1. No time left in the period: 30 ps of the constraints plus 952 ps.
set_clock_uncertainty -setup [expr {30 + 952}] [get_clocks clk]
puts "case: setup uncertainty of clk raised to 982 ps"

# 2. A register name that the design does not hold.
lappend lane_stage_groups [list stage4b_lane {^g_lane\[[0-9]+\]\.u_lane\.stage4b_} D {}]
puts "case: group stage4b_lane added"
