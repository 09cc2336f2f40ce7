// The lane's step datapath, stages 7 to 11: one node in, its surviving children out.
// A pure pipeline with no stall: every register bank advances each cycle, and a bank's
// clock runs only in cycles where the stage before it holds a valid node. Stage 7
// decodes heights and shells and one crossing on each edge axis, stage 8 forms the
// crossings of every slab, stage 9 bounds and culls the children, stage 10 compares
// their starts, and stage 11 orders the survivors.
module dmt_step
  import dmt_pkg::*;
  import dmt_step_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  // node, from the lane's stage-6 register
  input  logic                          in_valid,
  input  logic                          in_root,
  input  logic [1:0]                    in_level,
  input  logic [5:0]                    in_path,
  input  logic [2:0][10:0]              in_height,
  input  logic signed [27:0]            in_t_near,
  input  logic signed [27:0]            in_t_best,
  input  logic [511:0]                  in_line,
  input  logic [255:0]                  in_state_a,

  // survivors, registered at the end of stage 11
  output logic                          out_valid,
  output logic [2:0]                    out_count,
  output logic [3:0][1:0]               out_child,
  output logic [3:0][2:0][10:0]         out_height,
  output logic [3:0][5:0]               out_path,
  output logic [3:0][1:0]               out_level,
  output logic signed [3:0][27:0]       out_start
);

  // valid pipeline: ends of stages 7 to 10
  logic [3:0] valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
      out_valid <= 1'b0;
    end else begin
      valid <= {valid[2:0], in_valid};
      out_valid <= valid[3];
    end
  end

  // bank clocks: open for a valid node in the stage before, and during reset
  logic [4:0] bank_enable;
  logic [4:0] bank_clk;

  assign bank_enable = {valid, in_valid} | {5{rst}};

  for (genvar bank = 0; bank < 5; bank++) begin : g_bank_gate
    dmt_clock_gate u_gate (
      .clk       (clk),
      .enable    (bank_enable[bank]),
      .scan_en   (scan_en),
      .gated_clk (bank_clk[bank])
    );
  end

  // stage 7: heights and shells
  stage7_t decoded;
  stage7_t stage7;

  dmt_step_decode u_decode (
    .root          (in_root),
    .level         (in_level),
    .path          (in_path),
    .corner_height (in_height),
    .t_near        (in_t_near),
    .t_best        (in_t_best),
    .line          (in_line),
    .state_a       (in_state_a),
    .decoded       (decoded)
  );

  always_ff @(posedge bank_clk[0]) begin
    stage7 <= decoded;
  end

  // stage 8: crossings of the height and edge slabs
  stage8_t crossing;
  stage8_t stage8;

  dmt_step_product u_product (
    .decoded     (stage7),
    .height_near (crossing.height_near),
    .height_far  (crossing.height_far),
    .side_pass   (crossing.side_pass)
  );

  dmt_step_cross u_cross (
    .decoded   (stage7),
    .edge_near (crossing.edge_near),
    .edge_far  (crossing.edge_far)
  );

  assign crossing.level = stage7.level;
  assign crossing.path = stage7.path;
  assign crossing.height = stage7.height;
  assign crossing.zero = stage7.zero[3:1];

  // The kit's flip-flops have an inverted output only, so fields that pass a bank
  // unchanged are stored inverted in banks 8 and 10; each then takes the inverted
  // output of the bank before it, with no inverter on either side.
  stage8_t stage8_stored;

  always_ff @(posedge bank_clk[1]) begin
    stage8_stored <= crossing;
    stage8_stored.height <= ~crossing.height;
    stage8_stored.level <= ~crossing.level;
    stage8_stored.path <= ~crossing.path;
  end

  always_comb begin
    stage8 = stage8_stored;
    stage8.height = ~stage8_stored.height;
    stage8.level = ~stage8_stored.level;
    stage8.path = ~stage8_stored.path;
  end

  // stage 9: interval starts and culling
  stage9_t interval;
  stage9_t stage9;

  dmt_step_interval u_interval (
    .crossing (stage8),
    .start    (interval.start),
    .survive  (interval.survive)
  );

  assign interval.level = stage8.level;
  assign interval.path = stage8.path;
  assign interval.height = stage8.height;

  always_ff @(posedge bank_clk[2]) begin
    stage9 <= interval;
  end

  // stage 10: one comparison of the starts for each pair of children
  stage10_t compared;
  stage10_t stage10;

  always_comb begin
    compared.level = stage9.level;
    compared.path = stage9.path;
    compared.height = stage9.height;
    compared.survive = stage9.survive;
    compared.start = stage9.start;
    compared.lower = '0;
    for (int i = 0; i < 4; i++) begin
      for (int j = i + 1; j < 4; j++) begin
        compared.lower[child_pair(i, j)] = $signed(stage9.start[j]) < $signed(stage9.start[i]);
      end
    end
  end

  // passing fields inverted, as in bank 8
  stage10_t stage10_stored;

  always_ff @(posedge bank_clk[3]) begin
    stage10_stored <= compared;
    stage10_stored.height <= ~compared.height;
    stage10_stored.level <= ~compared.level;
    stage10_stored.path <= ~compared.path;
    stage10_stored.start <= ~compared.start;
  end

  always_comb begin
    stage10 = stage10_stored;
    stage10.height = ~stage10_stored.height;
    stage10.level = ~stage10_stored.level;
    stage10.path = ~stage10_stored.path;
    stage10.start = ~stage10_stored.start;
  end

  // stage 11: order of the survivors
  logic [2:0]                    order_count;
  logic [3:0][1:0]               order_child;
  logic [3:0][2:0][HEIGHT_W-1:0] order_height;
  logic [3:0][5:0]               order_path;
  logic [3:0][1:0]               order_level;
  logic signed [3:0][T_W-1:0]    order_start;

  dmt_step_order u_order (
    .survivor (stage10),
    .count    (order_count),
    .child    (order_child),
    .height   (order_height),
    .path     (order_path),
    .level    (order_level),
    .start    (order_start)
  );

  always_ff @(posedge bank_clk[4]) begin
    out_count <= order_count;
    out_child <= order_child;
    out_height <= order_height;
    out_path <= order_path;
    out_level <= order_level;
    out_start <= order_start;
  end

endmodule
