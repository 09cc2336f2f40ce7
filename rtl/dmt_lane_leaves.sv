// Leaf queue of a lane: eight entries, up to four written in one cycle in the order given,
// one sent to the secant unit per cycle on valid/ready.
module dmt_lane_leaves
  import dmt_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,

  // stage 12: the leaves of one step, nearest first
  input  logic                        write_valid,
  input  logic [2:0]                  write_count,
  input  logic [3:0][LEAF_W-1:0]      write_data,
  output logic [3:0]                  free_count,

  // to the secant unit
  output logic                        leaf_valid,
  input  logic                        leaf_ready,
  output logic [LEAF_W-1:0]           leaf_data
);

  localparam int DEPTH = 8;

  logic [DEPTH-1:0][LEAF_W-1:0] entry;
  logic [2:0]                   head;
  logic [2:0]                   tail;
  logic [3:0]                   count;
  logic                         send;
  logic [2:0]                   added;

  assign send       = leaf_valid && leaf_ready;
  assign added      = write_valid ? write_count : 3'd0;
  assign free_count = 4'(DEPTH) - count;
  assign leaf_valid = count != 4'd0;
  assign leaf_data  = entry[head];

  // pointers and fill level
  always_ff @(posedge clk) begin
    if (rst) begin
      head  <= '0;
      tail  <= '0;
      count <= '0;
    end else begin
      head  <= head + (send ? 3'd1 : 3'd0);
      tail  <= tail + added;
      count <= count + 4'(added) - (send ? 4'd1 : 4'd0);
    end
  end

  // entry tail + k takes leaf k
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic [2:0] offset;

    assign offset = 3'(e) - tail;

    always_ff @(posedge clk) begin
      if (write_valid && offset < write_count) begin
        entry[e] <= write_data[offset[1:0]];
      end
    end
  end

  // the stage that writes checks free_count first
  assert property (@(posedge clk) disable iff (rst) !(write_valid && 4'(write_count) > free_count));

endmodule
