// Node stacks of a lane's 64 contexts in four register files: entry d of context c sits in
// macro d mod 4, row 2c + (d >> 2). A step pops its top entry in stage 1 and pushes up to
// four consecutive entries in stage 13, one in each macro; stage 12 sorts the pushes to
// the macros into a register.
module dmt_lane_stack
  import dmt_pkg::*;
(
  input  logic                  clk,

  // stage 1: read the top entry, sp - 1
  input  logic                  read_valid,
  input  logic [5:0]            read_context,
  input  logic [3:0]            read_pointer,

  // stage 2: the entry read
  output logic [63:0]           read_entry,

  // stage 12: push entries base + count - 1 - k, k = 0 nearest first, so the nearest is on top
  input  logic                  clk_push,
  input  logic                  push_valid,
  input  logic [5:0]            push_context,
  input  logic [3:0]            push_base,
  input  logic [2:0]            push_count,
  input  logic [3:0][63:0]      push_entry
);

  // stage 1: top entry and its macro
  logic [3:0] top;

  assign top = read_pointer - 1'b1;

  logic [1:0] read_macro;

  always_ff @(posedge clk) begin
    read_macro <= top[1:0];
  end

  logic [3:0][63:0] read_data;

  assign read_entry = read_data[read_macro];

  // stage 12: entry and row for each macro
  logic [3:0] last;

  assign last = push_base + 4'(push_count) - 1'b1;

  logic [3:0]       write_enable;
  logic [3:0][6:0]  write_address;
  logic [3:0][63:0] write_data;

  for (genvar m = 0; m < 4; m++) begin : g_push
    logic [1:0] rank;
    logic [3:0] depth;

    // the entry at depth last - rank falls in macro m
    assign rank  = last[1:0] - 2'(m);
    assign depth = last - 4'(rank);

    always_ff @(posedge clk) begin
      write_enable[m] <= push_valid && 3'(rank) < push_count;
    end

    always_ff @(posedge clk_push) begin
      write_address[m] <= {push_context, depth[2]};
      write_data[m]    <= push_entry[rank];
    end
  end

  // stage 13: the macros
  for (genvar m = 0; m < 4; m++) begin : g_macro
    dmt_regfile_128x64 u_regfile (
      .clk           (clk),
      .read_enable   (read_valid && top[1:0] == 2'(m)),
      .read_address  ({read_context, top[2]}),
      .read_data     (read_data[m]),
      .write_enable  (write_enable[m]),
      .write_address (write_address[m]),
      .write_data    (write_data[m])
    );
  end

endmodule
