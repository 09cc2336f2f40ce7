rtl/dmt_pkg.sv
models/ICGx1_ASAP7_75t_R.sv
rtl/dmt_clock_gate.sv
rtl/dmt_fp_mul.sv
rtl/dmt_fp_add.sv
rtl/dmt_secant_divide.sv
rtl/dmt_fp_scale.sv
rtl/dmt_fp_from_int.sv
rtl/dmt_fp_compare.sv
rtl/dmt_secant_delay.sv
rtl/dmt_secant.sv
tests/secant/tb_secant.sv
