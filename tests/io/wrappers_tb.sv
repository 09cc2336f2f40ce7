// Unit bench of the memory, clock-gate and synchroniser wrappers.
// Cases: SRAM write then read and read-data hold; register-file old data on a same-row read and write;
// clock gate closed and open, and a gated flop that samples a clk flop's old value on a shared edge; two-flop delay of dmt_sync2; reset synchroniser assertion and release.
`timescale 1ns/1ps
module tb;

  logic clk = 1'b0;
  int   errors = 0;

  always #0.476 clk = ~clk;

  // SRAM 64x256
  logic         sram_ce;
  logic         sram_we;
  logic [5:0]   sram_address;
  logic [255:0] sram_wdata;
  logic [255:0] sram_rdata;

  dmt_sram_64x256 u_sram (
    .clk          (clk),
    .chip_enable  (sram_ce),
    .write_enable (sram_we),
    .address      (sram_address),
    .write_data   (sram_wdata),
    .read_data    (sram_rdata)
  );

  // SRAM 64x28
  logic        narrow_ce;
  logic        narrow_we;
  logic [5:0]  narrow_address;
  logic [27:0] narrow_wdata;
  logic [27:0] narrow_rdata;

  dmt_sram_64x28 u_sram_narrow (
    .clk          (clk),
    .chip_enable  (narrow_ce),
    .write_enable (narrow_we),
    .address      (narrow_address),
    .write_data   (narrow_wdata),
    .read_data    (narrow_rdata)
  );

  // register file 128x64
  logic        rf_re;
  logic [6:0]  rf_raddress;
  logic [63:0] rf_rdata;
  logic        rf_we;
  logic [6:0]  rf_waddress;
  logic [63:0] rf_wdata;

  dmt_regfile_128x64 u_regfile (
    .clk           (clk),
    .read_enable   (rf_re),
    .read_address  (rf_raddress),
    .read_data     (rf_rdata),
    .write_enable  (rf_we),
    .write_address (rf_waddress),
    .write_data    (rf_wdata)
  );

  // clock gate with a counter behind it
  logic       gate_enable;
  logic       gated_clk;
  logic [7:0] gated_count = '0;

  dmt_clock_gate u_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .scan_en   (1'b0),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge gated_clk) gated_count <= gated_count + 8'd1;

  // a clk flop and a gated flop that samples it: no race between the two domains
  logic [7:0] free_count = '0;
  logic [7:0] sampled_count = '0;

  always_ff @(posedge clk) free_count <= free_count + 8'd1;
  always_ff @(posedge gated_clk) sampled_count <= free_count;

  // synchronisers
  logic [3:0] sync_d;
  logic [3:0] sync_q;
  logic       rst_n;
  logic       rst_out;

  dmt_sync2 #(.WIDTH(4)) u_sync (
    .clk (clk),
    .d   (sync_d),
    .q   (sync_q)
  );

  dmt_reset_sync u_reset_sync (
    .clk     (clk),
    .rst_n   (rst_n),
    .rst_out (rst_out)
  );

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $error("FAIL %s", what);
    end
  endtask

  // inputs change on the falling edge
  task automatic step();
    @(posedge clk);
    @(negedge clk);
  endtask

  initial begin
    sram_ce = 0; sram_we = 0; sram_address = '0; sram_wdata = '0;
    narrow_ce = 0; narrow_we = 0; narrow_address = '0; narrow_wdata = '0;
    rf_re = 0; rf_raddress = '0; rf_we = 0; rf_waddress = '0; rf_wdata = '0;
    gate_enable = 0; sync_d = '0; rst_n = 1;
    @(negedge clk);

    // SRAM: write rows 3 and 5, read 3, hold while idle, read 5
    sram_ce = 1; sram_we = 1; sram_address = 3; sram_wdata = {8{32'hA5A5_0003}};
    narrow_ce = 1; narrow_we = 1; narrow_address = 3; narrow_wdata = 28'h1234567;
    step();
    sram_address = 5; sram_wdata = {8{32'h5A5A_0005}};
    narrow_address = 5; narrow_wdata = 28'h7654321;
    step();
    sram_we = 0; sram_address = 3;
    narrow_we = 0; narrow_address = 3;
    step();
    check(sram_rdata == {8{32'hA5A5_0003}}, "sram 64x256 read row 3");
    check(narrow_rdata == 28'h1234567, "sram 64x28 read row 3");
    sram_ce = 0; sram_address = 5;
    narrow_ce = 0; narrow_address = 5;
    step();
    step();
    check(sram_rdata == {8{32'hA5A5_0003}}, "sram 64x256 holds read data while idle");
    check(narrow_rdata == 28'h1234567, "sram 64x28 holds read data while idle");
    sram_ce = 1;
    narrow_ce = 1;
    step();
    check(sram_rdata == {8{32'h5A5A_0005}}, "sram 64x256 read row 5");
    check(narrow_rdata == 28'h7654321, "sram 64x28 read row 5");
    sram_ce = 0;
    narrow_ce = 0;

    // register file: write row 9, then read and rewrite row 9 in one cycle
    rf_we = 1; rf_waddress = 9; rf_wdata = 64'h0123_4567_89AB_CDEF;
    step();
    rf_re = 1; rf_raddress = 9; rf_wdata = 64'hFEDC_BA98_7654_3210;
    step();
    check(rf_rdata == 64'h0123_4567_89AB_CDEF, "regfile same-row read returns old data");
    rf_we = 0;
    step();
    check(rf_rdata == 64'hFEDC_BA98_7654_3210, "regfile read returns new data");
    rf_re = 0;
    step();
    check(rf_rdata == 64'hFEDC_BA98_7654_3210, "regfile holds read data while idle");

    // clock gate: closed for 4 cycles, open for 4
    begin
      logic [7:0] start_count;
      start_count = gated_count;
      repeat (4) step();
      check(gated_count == start_count, "clock gate closed passes no edge");
      gate_enable = 1;
      repeat (4) step();
      check(gated_count == start_count + 8'd4, "clock gate open passes every edge");
      check(sampled_count == free_count - 8'd1, "gated flop samples the value from before the edge");
      gate_enable = 0;
    end

    // sync2: a change shows at q after two edges
    sync_d = 4'hA;
    step();
    check(sync_q != 4'hA, "sync2 not through after one edge");
    step();
    check(sync_q == 4'hA, "sync2 through after two edges");

    // reset sync: asserts between edges, releases on the second edge
    #0.1 rst_n = 0;
    #0.05 check(rst_out == 1'b1, "reset sync asserts without a clock edge");
    step();
    rst_n = 1;
    step();
    check(rst_out == 1'b1, "reset sync held after one edge");
    step();
    check(rst_out == 1'b0, "reset sync released after two edges");

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  // watchdog
  initial begin
    #10000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
