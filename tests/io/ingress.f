tests/io/ingress_tb.sv
rtl/dmt_pkg.sv
rtl/dmt_ingress.sv
