// Scan flush of the placed netlist. With scan_en held at 1 and clk and rclk at the
// shift-mode period, every chain takes the same schedule at its scan_in: a fill of
// zeros, a walking one, a fill of ones, a walking zero, a random word two windows long,
// and a drain of zeros. A window is the longest chain that the DMT specification allows
// plus a margin. Each chain's length L comes from the walking bits, its polarity from the
// zero fill. From shift cycle L on, every bit at scan_out must equal the bit that entered
// L - 1 cycles earlier, complemented where the polarity is odd (each flop stores the
// complement of SI), and never be X. Lengths and polarities must match the expectations
// traced from the netlist, read from the files that +chain_length=FILE and
// +chain_polarity=FILE name (one hex word a chain).
module scan_flush_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int  CHAINS    = 60;
  localparam int  MAX_CHAIN = 640;            // flops a chain (DMT specification, Reset, test and clock gating)
  localparam int  WINDOW    = MAX_CHAIN + 16; // cycles a fill or a walking bit takes
  localparam real PERIOD_NS = 10.0;           // shift mode, both clocks (DMT specification, Clocks and constraints)

  // schedule, in shift cycles from 1
  localparam int WALK_ONE   = WINDOW + 1;
  localparam int WALK_ZERO  = 3 * WINDOW + 2;
  localparam int RANDOM_IN  = 4 * WINDOW + 3;
  localparam int DRAIN      = 6 * WINDOW + 3;
  localparam int CYCLES     = 7 * WINDOW + 2;
  localparam int SHOWN      = 4;              // mismatches printed a chain

  // clocks, in phase, and reset
  logic clk = 1'b0;
  logic rclk = 1'b0;
  logic rst_n = 1'b0;

  always #(PERIOD_NS / 2) clk = ~clk;
  always #(PERIOD_NS / 2) rclk = ~rclk;

  // functional ports, held idle
  logic         req_ready;
  logic         hit_valid;
  logic [127:0] hit_data;
  logic         l1_req_valid;
  logic [47:0]  l1_req_data;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  // scan
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  dmt dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .req_valid    (1'b0),
    .req_ready    (req_ready),
    .req_data     (512'b0),
    .hit_valid    (hit_valid),
    .hit_ready    (1'b0),
    .hit_data     (hit_data),
    .l1_req_valid (l1_req_valid),
    .l1_req_data  (l1_req_data),
    .l1_rsp_valid (1'b0),
    .l1_rsp_data  (512'b0),
    .rclk         (rclk),
    .reg_req      (1'b0),
    .reg_we       (1'b0),
    .reg_addr     (12'b0),
    .reg_wdata    (32'b0),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // expectations traced from the netlist
  logic [15:0] expected_length [CHAINS];
  logic [3:0]  expected_polarity [CHAINS];

  // what went in and what came out, by shift cycle
  bit   [CHAINS-1:0] shifted_in [1:CYCLES];
  logic [CHAINS-1:0] shifted_out [1:CYCLES];

  int failures = 0;

  // One xorshift32 generator a chain, so both simulators draw the same word.
  function automatic logic [31:0] next_random(logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  // The bit that goes into a chain at a shift cycle.
  function automatic bit stimulus(int cycle, bit random_bit);
    if (cycle < WALK_ONE) begin
      return 1'b0;
    end
    if (cycle == WALK_ONE) begin
      return 1'b1;
    end
    if (cycle < WALK_ZERO) begin
      return cycle > 2 * WINDOW + 1;
    end
    if (cycle == WALK_ZERO) begin
      return 1'b0;
    end
    if (cycle < RANDOM_IN) begin
      return 1'b1;
    end
    if (cycle < DRAIN) begin
      return random_bit;
    end
    return 1'b0;
  endfunction

  // The cycle after start at which a chain's output first leaves its value
  // before start; 0 if it never does within a window.
  function automatic int flip_after(int chain, int start);
    for (int cycle = start; cycle < start + WINDOW && cycle <= CYCLES; cycle++) begin
      if (shifted_out[cycle][chain] !== shifted_out[start - 1][chain]) begin
        return cycle;
      end
    end
    return 0;
  endfunction

  // Length, polarity and every shifted bit of one chain.
  function automatic void check_chain(int chain);
    int   length;
    int   length_zero;
    int   flip;
    logic polarity;
    int   mismatches;

    // length from the walking one, polarity from the zero fill before it
    polarity = shifted_out[WALK_ONE - 1][chain];
    flip = flip_after(chain, WALK_ONE);
    length = flip == 0 ? 0 : flip - WALK_ONE + 1;
    flip = flip_after(chain, WALK_ZERO);
    length_zero = flip == 0 ? 0 : flip - WALK_ZERO + 1;

    if ($isunknown(polarity) || length == 0) begin
      $display("chain %2d: FAIL, no walking one at scan_out within %0d cycles (output %b after the zero fill)",
               chain, WINDOW, polarity);
      failures++;
      return;
    end
    if (length_zero != length) begin
      $display("chain %2d: FAIL, the walking one takes %0d cycles and the walking zero %0d",
               chain, length, length_zero);
      failures++;
      return;
    end

    // every bit from the chain's length on
    mismatches = 0;
    for (int cycle = length; cycle <= CYCLES; cycle++) begin
      logic expected;
      expected = shifted_in[cycle - length + 1][chain] ^ polarity;
      if (shifted_out[cycle][chain] !== expected) begin
        if (mismatches < SHOWN) begin
          $display("chain %2d: cycle %0d scan_out %b, expected %b (scan_in of cycle %0d)",
                   chain, cycle, shifted_out[cycle][chain], expected, cycle - length + 1);
        end
        mismatches++;
      end
    end

    $display("chain %2d: length %4d polarity %0d, expected %4d polarity %0d, %0d of %0d bits wrong",
             chain, length, polarity, expected_length[chain], expected_polarity[chain][0],
             mismatches, CYCLES - length + 1);
    if (mismatches != 0 || length != int'(expected_length[chain]) || polarity !== expected_polarity[chain][0]) begin
      $display("chain %2d: FAIL", chain);
      failures++;
    end
  endfunction

  // stimulus, sampling and the checks
  initial begin
    string       length_file;
    string       polarity_file;
    int          seed;
    logic [31:0] random_state [CHAINS];

    if (!$value$plusargs("chain_length=%s", length_file) || !$value$plusargs("chain_polarity=%s", polarity_file)) begin
      $fatal(1, "scan_flush_tb: +chain_length=FILE and +chain_polarity=FILE are required");
    end
    $readmemh(length_file, expected_length);
    $readmemh(polarity_file, expected_polarity);
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      random_state[chain] = 32'h9e37_79b9 * (seed + 1) + 32'h85eb_ca6b * (chain + 1);
    end

    // A reset pulse defines the reset synchronisers' flops, and shift runs
    // with reset released, as the tester holds it in shift mode: their
    // asynchronous set would otherwise hold them while they shift.
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // Bits change at the falling edge; the output of the cycle before is
    // sampled first.
    for (int cycle = 1; cycle <= CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        random_state[chain] = next_random(random_state[chain]);
        shifted_in[cycle][chain] = stimulus(cycle, random_state[chain][0]);
      end
      scan_in = shifted_in[cycle];
      @(negedge clk);
      shifted_out[cycle] = scan_out;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      check_chain(chain);
    end
    $display("FIGURE scan_shift_cycles %0d", CYCLES);
    if (failures != 0) begin
      $fatal(1, "SCAN FLUSH FAIL: %0d of %0d chains", failures, CHAINS);
    end
    $display("SCAN FLUSH PASS: %0d chains", CHAINS);
    $finish;
  end

  // watchdog
  initial begin
    #(PERIOD_NS * (CYCLES + 100));
    $fatal(1, "SCAN FLUSH FAIL: watchdog");
  end

endmodule
