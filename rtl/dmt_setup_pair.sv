// Two setup units behind one pair port, so that the frame of the next triangle is
// computed while the rays of the current one still enter (DMT specification,
// Throughput, attempt 3). Runs of pairs on one triangle (triangle beat bits [481:64]
// equal) go to the two units in turn. Each unit has a queue of ray beats and a
// register for its run's triangle; a run goes to the unit whose queue has emptied, so
// that its frame starts while the other unit's rays of the run before still enter.
// The units' admissions and direct records leave through one port each, in rotation.
module dmt_setup_pair
  import dmt_pkg::*;
#(
  parameter int LANES = 2,
  parameter int DEPTH = 8
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  // ray and triangle pair from the ingress
  input  logic               pair_valid,
  output logic               pair_ready,
  input  logic [511:0]       pair_ray,
  input  logic [511:0]       pair_triangle,

  // admission to a lane
  output logic [LANES-1:0]   admit_valid,
  input  logic [LANES-1:0]   admit_ready,
  output logic [255:0]       admit_state_a,
  output logic [255:0]       admit_state_b,

  // records of rays that enter no lane
  output logic               direct_valid,
  input  logic               direct_ready,
  output logic [127:0]       direct_record
);

  localparam int RAY_W = 16 + 256;   // id, body [287:32]
  localparam int TRI_W = 418;        // triangle beat [481:64]
  localparam int PTR_W = $clog2(DEPTH);

  // ---------------------------------------------------------------------
  // run of the pair at the input: the same triangle as the pair before, or a new run
  // ---------------------------------------------------------------------

  // The compare is registered: a pair is taken in its second cycle at the input at
  // the earliest, so that the link's ready sees no 418-bit compare.
  logic             run_valid;
  logic             run_side;
  logic [TRI_W-1:0] run_triangle;
  logic             same_q;
  logic             held;
  logic             take;
  logic             side;

  always_ff @(posedge clk) begin
    same_q <= run_valid && (pair_triangle[481:64] == run_triangle);
    if (rst) begin
      held <= 1'b0;
    end else begin
      held <= pair_valid && !pair_ready;
    end
  end

  // queues and triangles of the two units
  logic [1:0]             queue_full;
  logic [1:0]             queue_empty;
  logic [1:0]             push;
  logic [1:0]             pop;
  logic [1:0][TRI_W-1:0]  unit_triangle;

  assign side       = same_q ? run_side : !run_side;
  assign take       = pair_valid && held
                      && (same_q ? !queue_full[run_side] : queue_empty[!run_side]);
  assign pair_ready = take;

  always_ff @(posedge clk) begin
    if (rst) begin
      run_valid <= 1'b0;
      run_side  <= 1'b1;
    end else if (take) begin
      run_valid <= 1'b1;
      run_side  <= side;
    end
  end

  always_ff @(posedge clk) begin
    if (take && !same_q) begin
      run_triangle <= pair_triangle[481:64];
    end
  end

  assign push[0] = take && side == 1'b0;
  assign push[1] = take && side == 1'b1;

  // ---------------------------------------------------------------------
  // a queue of ray beats and a setup unit on each side
  // ---------------------------------------------------------------------

  logic [1:0][LANES-1:0] unit_admit_valid;
  logic [1:0][LANES-1:0] unit_admit_ready;
  logic [1:0][255:0]     unit_state_a;
  logic [1:0][255:0]     unit_state_b;
  logic [1:0]            unit_offer;
  logic [1:0]            unit_direct_valid;
  logic [1:0]            unit_direct_ready;
  logic [1:0][127:0]     unit_direct_record;

  for (genvar u = 0; u < 2; u++) begin : g_unit
    logic [RAY_W-1:0] entry [DEPTH];
    logic [PTR_W-1:0] write_pointer;
    logic [PTR_W-1:0] read_pointer;
    logic [PTR_W:0]   count;
    logic             unit_pair_ready;

    assign queue_full[u]  = count == (PTR_W+1)'(DEPTH);
    assign queue_empty[u] = count == '0;
    assign pop[u]         = unit_pair_ready;

    always_ff @(posedge clk) begin
      if (rst) begin
        write_pointer <= '0;
        read_pointer  <= '0;
        count         <= '0;
      end else begin
        if (push[u]) begin
          write_pointer <= write_pointer + 1'b1;
        end
        if (pop[u]) begin
          read_pointer <= read_pointer + 1'b1;
        end
        count <= count + (PTR_W+1)'(push[u]) - (PTR_W+1)'(pop[u]);
      end
    end

    always_ff @(posedge clk) begin
      if (push[u]) begin
        entry[write_pointer] <= {pair_ray[19:4], pair_ray[287:32]};
      end
    end

    // the run's triangle, loaded with its first ray; the queue is empty then, so the
    // unit has taken every ray of its run before
    always_ff @(posedge clk) begin
      if (push[u] && !same_q) begin
        unit_triangle[u] <= pair_triangle[481:64];
      end
    end

    logic [RAY_W-1:0] head;

    assign head = entry[read_pointer];

    dmt_setup #(.LANES(LANES)) u_setup (
      .clk           (clk),
      .rst           (rst),
      .scan_en       (scan_en),
      .pair_valid    (!queue_empty[u]),
      .pair_ready    (unit_pair_ready),
      .pair_ray      ({224'd0, head[255:0], 12'd0, head[271:256], BEAT_RAY}),
      .pair_triangle ({30'd0, unit_triangle[u], 60'd0, BEAT_TRIANGLE}),
      .admit_valid   (unit_admit_valid[u]),
      .admit_ready   (unit_admit_ready[u]),
      .admit_state_a (unit_state_a[u]),
      .admit_state_b (unit_state_b[u]),
      .offer_admit   (unit_offer[u]),
      .direct_valid  (unit_direct_valid[u]),
      .direct_ready  (unit_direct_ready[u]),
      .direct_record (unit_direct_record[u])
    );

    assert property (@(posedge clk) disable iff (rst) !(push[u] && queue_full[u]));
    assert property (@(posedge clk) disable iff (rst) !(pop[u] && queue_empty[u]));
  end

  // ---------------------------------------------------------------------
  // admissions and direct records, one unit a cycle, in rotation
  // ---------------------------------------------------------------------

  logic admit_turn;
  logic admit_pick;
  logic direct_turn;
  logic direct_pick;

  assign admit_pick = unit_offer[1] && (!unit_offer[0] || admit_turn);

  assign unit_admit_ready[0] = admit_pick ? '0 : admit_ready;
  assign unit_admit_ready[1] = admit_pick ? admit_ready : '0;
  assign admit_valid   = unit_admit_valid[0] | unit_admit_valid[1];
  assign admit_state_a = unit_state_a[admit_pick];
  assign admit_state_b = unit_state_b[admit_pick];

  assign direct_pick = unit_direct_valid[1] && (!unit_direct_valid[0] || direct_turn);

  assign unit_direct_ready[0] = !direct_pick && direct_ready;
  assign unit_direct_ready[1] = direct_pick && direct_ready;
  assign direct_valid  = |unit_direct_valid;
  assign direct_record = unit_direct_record[direct_pick];

  always_ff @(posedge clk) begin
    if (rst) begin
      admit_turn  <= 1'b0;
      direct_turn <= 1'b0;
    end else begin
      if (|admit_valid) begin
        admit_turn <= !admit_pick;
      end
      if (direct_valid && direct_ready) begin
        direct_turn <= !direct_pick;
      end
    end
  end

  assert property (@(posedge clk) disable iff (rst)
                   !(|unit_admit_valid[0] && |unit_admit_valid[1]));

endmodule
