rtl/dmt_pkg.sv
models/fakeram7_64x256.sv
models/fakeram7_64x28.sv
models/ICGx1_ASAP7_75t_R.sv
rtl/dmt_sram_64x256.sv
rtl/dmt_sram_64x28.sv
rtl/dmt_clock_gate.sv
rtl/dmt_bank.sv
rtl/dmt_xbar.sv
rtl/dmt_miss.sv
tests/cache/cache_tb.sv
