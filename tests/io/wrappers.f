tests/io/wrappers_tb.sv
models/fakeram7_64x256.sv
models/fakeram7_64x28.sv
models/fakeregfile_128x64.sv
models/ICGx1_ASAP7_75t_R.sv
rtl/dmt_sram_64x256.sv
rtl/dmt_sram_64x28.sv
rtl/dmt_regfile_128x64.sv
rtl/dmt_clock_gate.sv
rtl/dmt_sync2.sv
rtl/dmt_reset_sync.sv
