rtl/dmt_pkg.sv
tests/fp/dmt_fp_div.sv
rtl/dmt_setup_reciprocal.sv
tests/setup/tb_reciprocal.sv
