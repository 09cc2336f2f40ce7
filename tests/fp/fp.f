rtl/dmt_fp_mul.sv
rtl/dmt_fp_add.sv
rtl/dmt_fp_div.sv
tests/fp/tb_fp.sv
