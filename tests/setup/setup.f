rtl/dmt_pkg.sv
models/ICGx1_ASAP7_75t_R.sv
rtl/dmt_clock_gate.sv
rtl/dmt_fp_mul.sv
rtl/dmt_fp_add.sv
rtl/dmt_setup_reciprocal.sv
rtl/dmt_fp_scale.sv
rtl/dmt_fp_compare.sv
rtl/dmt_setup_side.sv
rtl/dmt_setup_beat.sv
rtl/dmt_setup_rows.sv
rtl/dmt_setup_queue.sv
rtl/dmt_setup_frame.sv
rtl/dmt_setup_frames.sv
rtl/dmt_setup.sv
tests/setup/tb_setup.sv
