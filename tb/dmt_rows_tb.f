-f tb/dmt_tb.f
tb/dmt_rows_tb.sv
