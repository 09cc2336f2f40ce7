rtl/dmt_fp_mul.sv
rtl/dmt_fp_add.sv
rtl/dmt_setup_reciprocal.sv
rtl/dmt_setup_frame.sv
rtl/dmt_setup_frames.sv
tests/setup/tb_frames.sv
