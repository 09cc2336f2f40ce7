-f tb/dmt_tb.f
tb/dmt_loss_tb.sv
