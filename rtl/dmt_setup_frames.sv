// Frame units of the setup unit: two frame engines (dmt_setup_frame) that
// form triangles' local frames into three frame registers, bit for bit as the
// reference model's frame() (specification, section "Local frame"). A start
// names a triangle and the register its frame goes to; an engine takes it,
// and the register shows the frame 43 cycles after the start. Each engine
// takes a frame every 42 cycles, so with starts back to back the two take a
// frame every 21 cycles on average.
//
// The engines share one reciprocal unit without arbitration. A free-running
// toggle gives the engines alternate cycles to start in; an engine divides in
// cycle 21 of its frame, so always in a cycle of the other engine's parity,
// and the reciprocal unit takes its operand from the engine whose turn it is
// not.
module dmt_setup_frames (
  input  logic         clk,
  input  logic         rst,

  // start a frame for start_triangle into register start_tag
  input  logic         start_valid,
  output logic         start_ready,
  input  logic [1:0]   start_tag,
  input  logic [383:0] start_triangle,   // {n, p2, p1, p0}: triangle beat bits [447:64]

  // frame registers: element j of a row set at [32*j +: 32], in the order
  // ru.x, ru.y, ru.z, rv.x, rv.y, rv.z, rh.x, rh.y, rh.z; p0 with x at [31:0]
  output logic [2:0]   frame_done,
  output logic [2:0]   frame_degenerate,
  output logic [287:0] frame_rows [3],
  output logic [95:0]  frame_origin [3]
);

  localparam int ENGINES = 2;
  localparam int FRAMES  = 3;

  // ---------------------------------------------------------------------
  // turns: engine 0 may start in cycles of parity 0, engine 1 in those of 1
  // ---------------------------------------------------------------------

  logic parity;

  always_ff @(posedge clk) begin
    if (rst) begin
      parity <= 1'b0;
    end else begin
      parity <= !parity;
    end
  end

  logic turn [ENGINES];

  assign turn[0] = !parity;
  assign turn[1] = parity;

  // ---------------------------------------------------------------------
  // engines
  // ---------------------------------------------------------------------

  logic        ready [ENGINES];
  logic [31:0] sum [ENGINES];
  logic [31:0] reciprocal;
  logic        busy [ENGINES];
  logic [1:0]  tag [ENGINES];
  logic        origin_write [ENGINES];
  logic [95:0] origin [ENGINES];
  logic [8:0]  row_write [ENGINES];
  logic [31:0] row_value [ENGINES];
  logic        finish [ENGINES];
  logic        degenerate [ENGINES];

  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_engine
    dmt_setup_frame u_frame (
      .clk            (clk),
      .rst            (rst),
      .turn           (turn[engine]),
      .ready          (ready[engine]),
      .start_valid    (start_valid),
      .start_tag      (start_tag),
      .start_triangle (start_triangle),
      .sum            (sum[engine]),
      .reciprocal     (reciprocal),
      .busy           (busy[engine]),
      .tag            (tag[engine]),
      .origin_write   (origin_write[engine]),
      .origin         (origin[engine]),
      .row_write      (row_write[engine]),
      .row_value      (row_value[engine]),
      .finish         (finish[engine]),
      .degenerate     (degenerate[engine])
    );
  end

  // registered values only: ready and parity
  assign start_ready = parity ? ready[1] : ready[0];

  // ---------------------------------------------------------------------
  // shared reciprocal unit
  // ---------------------------------------------------------------------

  // operand register, holding the complement
  logic [31:0] div_b_n;

  always_ff @(posedge clk) begin
    div_b_n <= ~(turn[0] ? sum[1] : sum[0]);
  end

  dmt_setup_reciprocal u_div (
    .clk        (clk),
    .b          (~div_b_n),
    .reciprocal (reciprocal)
  );

  // ---------------------------------------------------------------------
  // frame registers
  // ---------------------------------------------------------------------

  logic start_into [FRAMES];

  for (genvar frame = 0; frame < FRAMES; frame++) begin : g_frame
    logic origin_from [ENGINES];
    logic finish_from [ENGINES];
    logic [8:0] row_from [ENGINES];

    for (genvar engine = 0; engine < ENGINES; engine++) begin : g_from
      assign origin_from[engine] = origin_write[engine] & (tag[engine] == 2'(frame));
      assign finish_from[engine] = finish[engine] & (tag[engine] == 2'(frame));
      assign row_from[engine]    = row_write[engine] & {9{tag[engine] == 2'(frame)}};
    end

    assign start_into[frame] = start_valid & start_ready & (start_tag == 2'(frame));

    // cleared in the cycle after a start into the register, set as its frame
    // finishes
    logic         done;
    logic         flagged;
    logic [287:0] rows;
    logic [95:0]  p0;

    always_ff @(posedge clk) begin
      if (rst) begin
        done <= 1'b0;
      end else if (start_into[frame]) begin
        done <= 1'b0;
      end else if (finish_from[0] | finish_from[1]) begin
        done <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (origin_from[0]) begin
        p0 <= origin[0];
      end else if (origin_from[1]) begin
        p0 <= origin[1];
      end
      if (finish_from[0]) begin
        flagged <= degenerate[0];
      end else if (finish_from[1]) begin
        flagged <= degenerate[1];
      end
      for (int j = 0; j < 9; j++) begin
        if (row_from[0][j]) begin
          rows[32*j +: 32] <= row_value[0];
        end else if (row_from[1][j]) begin
          rows[32*j +: 32] <= row_value[1];
        end
      end
    end

    assign frame_done[frame]       = done;
    assign frame_degenerate[frame] = flagged;
    assign frame_rows[frame]       = rows;
    assign frame_origin[frame]     = p0;

    // the caller starts no frame into a register whose frame is still formed
    assert property (@(posedge clk) disable iff (rst)
                     start_into[frame] |-> !(busy[0] & (tag[0] == 2'(frame)))
                                           & !(busy[1] & (tag[1] == 2'(frame))));

    // the two engines never write one register at once
    assert property (@(posedge clk) disable iff (rst)
                     !((origin_from[0] | finish_from[0] | (|row_from[0]))
                       & (origin_from[1] | finish_from[1] | (|row_from[1]))));
  end

endmodule
