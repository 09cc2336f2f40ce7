// Ray queue of the setup unit: holds up to DEPTH rays ahead of the ray schedule,
// so that a new triangle is seen while the rays of the triangles before it still
// enter. Each ray carries the tag of the frame register that its triangle's frame
// goes to. A pair whose triangle differs from the newest one takes a free tag and
// starts that frame on the frame units; the newest tag keeps its frame, so later
// pairs on the same triangle reuse it. A tag is free once no queued ray holds it,
// since a ray copies its frame when it enters the schedule.
module dmt_setup_queue
  import dmt_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic                 clk,
  input  logic                 rst,

  // ray and triangle pair from the ingress
  input  logic                 pair_valid,
  output logic                 pair_ready,
  input  logic [511:0]         pair_ray,
  input  logic [511:0]         pair_triangle,

  // frame start
  output logic                 start_valid,
  input  logic                 start_ready,
  output logic [1:0]           start_tag,
  output logic [383:0]         start_triangle,

  // oldest ray: {id, line, t_min, t_max, origin, direction} and its tag
  output logic                 head_valid,
  output logic [RAY_ROW_W-1:0] head_ray,
  output logic [1:0]           head_tag,
  input  logic                 head_take
);

  localparam int PTR_W   = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);

  // ---------------------------------------------------------------------
  // rows
  // ---------------------------------------------------------------------

  logic [RAY_ROW_W-1:0] rows [DEPTH];
  logic [1:0]           tags [DEPTH];
  logic [PTR_W-1:0]     write_ptr;
  logic [PTR_W-1:0]     read_ptr;
  logic [COUNT_W-1:0]   used;
  logic                 push;
  logic [1:0]           push_tag;

  always_ff @(posedge clk) begin
    if (push) begin
      rows[write_ptr] <= {pair_ray[19:4], pair_triangle[481:448], pair_ray[63:32],
                          pair_ray[95:64], pair_ray[287:96]};
      tags[write_ptr] <= push_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      used      <= '0;
    end else begin
      if (push) begin
        write_ptr <= (write_ptr == PTR_W'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (head_take) begin
        read_ptr <= (read_ptr == PTR_W'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      end
      used <= used + COUNT_W'(push) - COUNT_W'(head_take);
    end
  end

  assign head_ray = rows[read_ptr];
  assign head_tag = tags[read_ptr];

  // ---------------------------------------------------------------------
  // tags
  // ---------------------------------------------------------------------

  // rays queued on each tag
  logic [COUNT_W-1:0] holders [3];
  logic [2:0]         push_on;
  logic [2:0]         take_on;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      push_on[k] = push & (push_tag == 2'(k));
      take_on[k] = head_take & (head_tag == 2'(k));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k < 3; k++) begin
        holders[k] <= '0;
      end
    end else begin
      for (int k = 0; k < 3; k++) begin
        holders[k] <= holders[k] + COUNT_W'(push_on[k]) - COUNT_W'(take_on[k]);
      end
    end
  end

  // newest triangle and its tag
  logic [383:0] newest_key;
  logic [1:0]   newest_tag;
  logic         newest_valid;
  logic         new_triangle;

  always_ff @(posedge clk) begin
    if (rst) begin
      newest_valid <= 1'b0;
      newest_tag   <= 2'd0;
    end else if (push & new_triangle) begin
      newest_valid <= 1'b1;
      newest_tag   <= start_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (push & new_triangle) begin
      newest_key <= pair_triangle[447:64];
    end
  end

  // The next tag after the newest, or the one after that, whichever no queued
  // ray holds; registered, since the pair at the input waits a cycle anyway.
  logic [1:0] after_1;
  logic [1:0] after_2;
  logic       free_1;
  logic       free_2;
  logic       tag_free;

  assign after_1 = (newest_tag == 2'd2) ? 2'd0 : newest_tag + 2'd1;
  assign after_2 = (after_1 == 2'd2) ? 2'd0 : after_1 + 2'd1;
  assign free_1  = (holders[after_1] == '0) & !push_on[after_1];
  assign free_2  = (holders[after_2] == '0) & !push_on[after_2];

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_free  <= 1'b0;
      start_tag <= 2'd0;
    end else begin
      tag_free  <= free_1 | free_2 | !newest_valid;
      start_tag <= free_1 ? after_1 : after_2;
    end
  end

  // ---------------------------------------------------------------------
  // entry
  // ---------------------------------------------------------------------

  // The key compare and the room are registered; they hold for a pair that was
  // at the input in the cycle before and was not taken then. The ingress gives a
  // new pair two cycles after a take at the earliest, so neither goes stale.
  logic key_equal;
  logic pair_held;
  logic room;

  always_ff @(posedge clk) begin
    key_equal <= (pair_triangle[447:64] == newest_key);
    if (rst) begin
      pair_held <= 1'b0;
      room      <= 1'b0;
    end else begin
      pair_held <= pair_valid & !pair_ready;
      room      <= (used - COUNT_W'(head_take) + COUNT_W'(push)) < COUNT_W'(DEPTH);
    end
  end

  assign new_triangle   = !(newest_valid & key_equal);
  assign pair_ready     = pair_held & room & (!new_triangle | (tag_free & start_ready));
  assign push           = pair_valid & pair_ready;
  assign push_tag       = new_triangle ? start_tag : newest_tag;
  assign start_valid    = push & new_triangle;
  assign start_triangle = pair_triangle[447:64];

  // a ray waits at the head until its frame is done (the setup unit checks it)
  assign head_valid = (used != '0);

  assert property (@(posedge clk) disable iff (rst) head_take |-> head_valid);
  assert property (@(posedge clk) disable iff (rst) start_valid |-> holders[start_tag] == '0);

endmodule
