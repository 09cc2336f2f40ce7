// Leaf queue of a lane: one entry for each step whose children are leaves, holding the
// ray's fields once and up to four leaves (path and corner heights) in the order given.
// The head entry hands its leaves to the secant unit one a cycle on valid/ready, and is
// freed with its last leaf. A step finds room when one entry is free.
module dmt_lane_leaves
  import dmt_pkg::*;
#(
  parameter int DEPTH = 6,
  // a leaf's own fields (path and heights), and its ray's context and id
  localparam int LABEL_W = L_ID_LSB - L_H2_LSB,
  localparam int OWNER_W = LEAF_W - L_ID_LSB
) (
  input  logic                           clk,
  input  logic                           rst,

  // stage 12: the leaves of one step, nearest first, and the fields of its ray
  input  logic                           write_valid,
  input  logic [2:0]                     write_count,
  input  logic [3:0][LABEL_W-1:0]        write_label,
  input  logic [L_H2_LSB-1:0]            write_ray,
  input  logic [OWNER_W-1:0]             write_owner,
  output logic                           write_room,

  // to the secant unit
  output logic                           leaf_valid,
  input  logic                           leaf_ready,
  output logic [LEAF_W-1:0]              leaf_data
);

  localparam int INDEX_W = $clog2(DEPTH);

  logic [DEPTH-1:0][3:0][LABEL_W-1:0]  label;
  logic [DEPTH-1:0][L_H2_LSB-1:0]      ray;
  logic [DEPTH-1:0][OWNER_W-1:0]       owner;
  logic [DEPTH-1:0][2:0]               count;
  logic [INDEX_W-1:0]                  head;
  logic [INDEX_W-1:0]                  tail;
  logic [INDEX_W:0]                    used;
  logic [1:0]                          next;
  logic                                send;
  logic                                last;

  assign send       = leaf_valid && leaf_ready;
  assign last       = 3'(next) + 3'd1 == count[head];
  assign write_room = used != (INDEX_W + 1)'(DEPTH);
  assign leaf_valid = used != '0;
  assign leaf_data  = {owner[head], label[head][next], ray[head]};

  // pointers, fill level and the head entry's next leaf
  function automatic logic [INDEX_W-1:0] after(input logic [INDEX_W-1:0] index);
    return (int'(index) == DEPTH - 1) ? '0 : index + 1'b1;
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      tail <= '0;
      used <= '0;
      next <= '0;
    end else begin
      if (write_valid) begin
        tail <= after(tail);
      end
      if (send && last) begin
        head <= after(head);
        next <= '0;
      end else if (send) begin
        next <= next + 1'b1;
      end
      used <= used + (INDEX_W + 1)'(write_valid) - (INDEX_W + 1)'(send && last);
    end
  end

  // the tail entry takes the step's leaves
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    always_ff @(posedge clk) begin
      if (write_valid && tail == INDEX_W'(e)) begin
        ray[e]   <= write_ray;
        owner[e] <= write_owner;
        count[e] <= write_count;
        label[e] <= write_label;
      end
    end
  end

  // the stage that writes checks write_room first, and writes one to four leaves
  assert property (@(posedge clk) disable iff (rst) !(write_valid && !write_room));
  assert property (@(posedge clk) disable iff (rst)
                   write_valid |-> write_count != 3'd0 && write_count <= 3'd4);

endmodule
