rtl/dmt_pkg.sv
rtl/dmt_step_pkg.sv
rtl/dmt_step_decode.sv
rtl/dmt_step_product.sv
rtl/dmt_step_cross.sv
rtl/dmt_step_interval.sv
rtl/dmt_step_order.sv
models/ICGx1_ASAP7_75t_R.sv
rtl/dmt_clock_gate.sv
rtl/dmt_step.sv
tests/step/dmt_step_tb.sv
