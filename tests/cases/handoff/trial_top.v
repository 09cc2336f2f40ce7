// Hand-off review, routing trial (scripts/review_route.tcl): a top that holds
// one dmt block and joins five of its pins to top ports, one or two on each
// edge that has pins: hit_data[0] and req_data[0] (west, M4), l1_req_data[0]
// (north, M5), reg_addr[0] and clk (south, M5). The other pins stay open.
module top (clk, hd0, l1d0, ra0, rq0);
  input clk;
  output hd0;
  output l1d0;
  input ra0;
  input rq0;
  dmt u_dmt (.clk(clk), .hit_data({127'bz, hd0}), .l1_req_data({47'bz, l1d0}), .reg_addr({11'bz, ra0}), .req_data({511'bz, rq0}));
endmodule
