rtl/dmt_fp_mul.sv
rtl/dmt_fp_add.sv
tests/fp/dmt_fp_div.sv
rtl/dmt_fp_scale.sv
rtl/dmt_fp_compare.sv
rtl/dmt_fp_from_int.sv
tests/fp/tb_fp.sv
