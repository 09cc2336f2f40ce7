# DMT block constraints. Units are the kit's Liberty units: ps and fF.
# The mode comes from SIGNOFF_MODE: func (default) or shift (scan shift at 100 MHz).
# Budgets and limits follow the block's locked limits (Targets and Scope).

if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}

# Port budgets follow the mean register clock arrival once the tree is built.
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# ---------------------------------------------------------------- clocks

# core clock 1.05 GHz and register port clock 250 MHz; both 100 MHz in shift
if {$mode eq "shift"} {
    set clk_period  10000
    set rclk_period 10000
} else {
    set clk_period  952
    set rclk_period 4000
}

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name rclk -period $rclk_period [get_ports rclk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------- mode

# Functional mode holds the scan enable low: the scan muxes pass data and the
# clock gates follow their functional enables.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}

# Shift mode holds the scan enable high: every flip-flop shifts and every
# clock gate is open, so only the chains and the clocks are timed.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
}

# ---------------------------------------------------------------- every port

# The neighbour's driver and load, on every port, clocks included.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# The kit's own slew limit (320 ps) on every pin, the macros' inputs too,
# which have none in their views.
set_max_transition 320 [current_design]

# ---------------------------------------------------------------- derates

# 5% on-chip variation on every cell and net, early and late.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The memory macros have only a typical view: 10% on their own delays.
set macro_cells [get_lib_cells {*/fakeram7_64x256 */fakeram7_64x28 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late  1.10 -cell_delay $macro_cells

# ---------------------------------------------------------------- port budgets

source /opt/signoff/sdc.tcl
set outside_clk  [at_mean_arrival clk]
set outside_rclk [at_mean_arrival rclk]

# The same budgets hold in both modes, so that every port is timed in each.

# request and hit links, west edge: 380 ps outside the block
set link_inputs  [get_ports {req_valid req_data[*] hit_ready}]
set link_outputs [get_ports {req_ready hit_valid hit_data[*]}]
set_input_delay  {*}$outside_clk -max 380 $link_inputs
set_input_delay  {*}$outside_clk -min 0   $link_inputs
set_output_delay {*}$outside_clk -max 380 $link_outputs
set_output_delay {*}$outside_clk -min 0   $link_outputs

# L1 link, north edge: 475 ps outside the block
set l1_inputs  [get_ports {l1_rsp_valid l1_rsp_data[*]}]
set l1_outputs [get_ports {l1_req_valid l1_req_data[*]}]
set_input_delay  {*}$outside_clk -max 475 $l1_inputs
set_input_delay  {*}$outside_clk -min 0   $l1_inputs
set_output_delay {*}$outside_clk -max 475 $l1_outputs
set_output_delay {*}$outside_clk -min 0   $l1_outputs

# register port, south edge: 1.6 ns outside the block on the register clock
set reg_inputs  [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay  {*}$outside_rclk -max 1600 $reg_inputs
set_input_delay  {*}$outside_rclk -min 0    $reg_inputs
set_output_delay {*}$outside_rclk -max 1600 $reg_outputs
set_output_delay {*}$outside_rclk -min 0    $reg_outputs

# ---------------------------------------------------------------- scan ports

# The last chain holds the register clock's flip-flops, the others the core
# clock's (scan stitching in the layout flow). 380 ps outside the block, as
# the links: the chains' ends stand anywhere in the core.
set chains     [llength [get_ports {scan_in[*]}]]
set rclk_chain [expr {$chains - 1}]
set clk_scan_in   {}
set clk_scan_out  {}
for {set chain 0} {$chain < $rclk_chain} {incr chain} {
    lappend clk_scan_in  [get_ports "scan_in\[$chain\]"]
    lappend clk_scan_out [get_ports "scan_out\[$chain\]"]
}
set rclk_scan_in  [get_ports "scan_in\[$rclk_chain\]"]
set rclk_scan_out [get_ports "scan_out\[$rclk_chain\]"]

set_input_delay  {*}$outside_clk  -max 380 $clk_scan_in
set_input_delay  {*}$outside_clk  -min 0   $clk_scan_in
set_output_delay {*}$outside_clk  -max 380 $clk_scan_out
set_output_delay {*}$outside_clk  -min 0   $clk_scan_out
set_input_delay  {*}$outside_rclk -max 380 $rclk_scan_in
set_input_delay  {*}$outside_rclk -min 0   $rclk_scan_in
set_output_delay {*}$outside_rclk -max 380 $rclk_scan_out
set_output_delay {*}$outside_rclk -min 0   $rclk_scan_out

# ---------------------------------------------------------------- crossings

# clk and rclk are asynchronous. Every crossing passes a two-flop synchroniser
# or is data held stable while a synchronised handshake qualifies it, so each
# direction keeps a skew bound of one core clock period instead of a
# synchronous check, and has no hold check.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk]  -to [get_clocks rclk]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks rclk] -to [get_clocks clk]
# Hold between the asynchronous clocks has no meaning; the bound above stays.
set_false_path -hold -from [get_clocks clk]  -to [get_clocks rclk]
set_false_path -hold -from [get_clocks rclk] -to [get_clocks clk]

# rst_n is asserted asynchronously and released through each domain's reset
# synchroniser, so it keeps a bound of one core clock period and no hold check.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
# The synchronisers' release is timed from their own clock, not from rst_n.
set_false_path -hold -from [get_ports rst_n]
