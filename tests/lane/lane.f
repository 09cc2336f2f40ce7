rtl/dmt_pkg.sv
rtl/dmt_step_pkg.sv
models/fakeram7_64x256.sv
models/fakeregfile_128x64.sv
models/ICGx1_ASAP7_75t_R.sv
rtl/dmt_sram_64x256.sv
rtl/dmt_regfile_128x64.sv
rtl/dmt_clock_gate.sv
rtl/dmt_fixed_from_fp.sv
rtl/dmt_step_decode.sv
rtl/dmt_step_product.sv
rtl/dmt_step_cross.sv
rtl/dmt_step_interval.sv
rtl/dmt_step_order.sv
rtl/dmt_step.sv
rtl/dmt_lane_stacked_float.sv
rtl/dmt_lane_contexts.sv
rtl/dmt_lane_slots.sv
rtl/dmt_lane_stack.sv
rtl/dmt_lane_leaves.sv
rtl/dmt_lane_record.sv
rtl/dmt_lane_row_b.sv
rtl/dmt_lane.sv
tests/lane/lane_tb.sv
