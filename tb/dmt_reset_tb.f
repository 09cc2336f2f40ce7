models/fakeram7_64x256.sv
models/fakeram7_64x28.sv
models/fakeregfile_128x64.sv
models/ICGx1_ASAP7_75t_R.sv
rtl/dmt_pkg.sv
rtl/dmt_step_pkg.sv
rtl/dmt_bank.sv
rtl/dmt_clock_gate.sv
rtl/dmt_egress.sv
rtl/dmt_fixed_from_fp.sv
rtl/dmt_fp_add.sv
rtl/dmt_fp_compare.sv
rtl/dmt_setup_reciprocal.sv
rtl/dmt_fp_from_int.sv
rtl/dmt_fp_mul.sv
rtl/dmt_fp_scale.sv
rtl/dmt_ingress.sv
rtl/dmt_lane.sv
rtl/dmt_lane_contexts.sv
rtl/dmt_lane_leaves.sv
rtl/dmt_lane_record.sv
rtl/dmt_lane_row_b.sv
rtl/dmt_lane_slots.sv
rtl/dmt_lane_stack.sv
rtl/dmt_lane_stacked_float.sv
rtl/dmt_miss.sv
rtl/dmt_regfile_128x64.sv
rtl/dmt_regs.sv
rtl/dmt_regs_counter.sv
rtl/dmt_regs_port.sv
rtl/dmt_reset_sync.sv
rtl/dmt_secant.sv
rtl/dmt_setup_queue.sv
rtl/dmt_setup_frame.sv
rtl/dmt_setup_frames.sv
rtl/dmt_setup.sv
rtl/dmt_setup_beat.sv
rtl/dmt_setup_rows.sv
rtl/dmt_setup_side.sv
rtl/dmt_sram_64x256.sv
rtl/dmt_sram_64x28.sv
rtl/dmt_step.sv
rtl/dmt_step_cross.sv
rtl/dmt_step_decode.sv
rtl/dmt_step_interval.sv
rtl/dmt_step_order.sv
rtl/dmt_step_product.sv
rtl/dmt_sync2.sv
rtl/dmt_xbar.sv
rtl/dmt_secant_delay.sv
rtl/dmt_secant_divide.sv
rtl/dmt.sv
tb/dmt_tb_pkg.sv
tb/dmt_tb_requests.sv
tb/dmt_tb_scoreboard.sv
tb/dmt_tb_l1.sv
tb/dmt_reset_tb.sv
