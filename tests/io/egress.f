tests/io/egress_tb.sv
rtl/dmt_egress.sv
