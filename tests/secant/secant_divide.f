models/ICGx1_ASAP7_75t_R.sv
rtl/dmt_clock_gate.sv
tests/fp/dmt_fp_div.sv
rtl/dmt_secant_divide.sv
tests/secant/tb_secant_divide.sv
