# Reference constraints of the hand-off check (scripts/port_slacks.tcl): the
# same on the routed block and on its timing model, so that each port's slack
# compares the model's arc with the block's own timing. Times in ps, loads in
# fF, as the kit's and the models' Liberty.
#
# Functional periods, propagated clocks: the block's tree on one side, the
# model's clock tree arcs on the other.
create_clock -name clk  -period 952  [get_ports clk]
create_clock -name rclk -period 4000 [get_ports rclk]
set_propagated_clock [all_clocks]

# No uncertainty: the model's arcs hold the checks' own setup and hold
# times, and the top adds its own uncertainty.

# The block's 5% on-chip derates on cells and nets, as a top would set them:
# the model's setup and hold arcs carry the block's derates already, and no
# delay derate touches a check; its clock-to-output arcs carry none, and take
# them from here. The macros' 10% is set on the block side alone
# (scripts/port_slacks.tcl), where they are.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Every data input at the clock edge of both clocks, every output captured at
# both; no driving cell, so input slews are ideal as in the models' first
# table index.
set data_inputs [all_inputs -no_clocks]
set_input_delay  0 -clock clk  $data_inputs
set_input_delay  0 -clock rclk -add_delay $data_inputs
set_output_delay 0 -clock clk  [all_outputs]
set_output_delay 0 -clock rclk -add_delay [all_outputs]

# The neighbour's load, as in the block's constraints.
set_load 10 [all_outputs]

# Each port is compared within its own clock; crossings are the block's
# synchronisers' business and carry no arc.
set_false_path -from [get_clocks clk]  -to [get_clocks rclk]
set_false_path -from [get_clocks rclk] -to [get_clocks clk]

# rst_n has no hold check, as in the block's constraints.
set_false_path -hold -from [get_ports rst_n]
