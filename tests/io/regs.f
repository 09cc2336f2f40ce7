tests/io/regs_tb.sv
rtl/dmt_pkg.sv
rtl/dmt_sync2.sv
rtl/dmt_reset_sync.sv
rtl/dmt_regs_counter.sv
rtl/dmt_regs_port.sv
rtl/dmt_regs.sv
