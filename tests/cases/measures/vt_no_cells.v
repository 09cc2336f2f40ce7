// Bad case for the Vt share check (scripts/check_vt.py): a netlist that
// parses but holds no cell. The check must fail on it, never report a
// share of zero.
module dmt (clk, rst);
  input clk;
  input rst;
  wire unused;
  assign unused = clk;
endmodule
