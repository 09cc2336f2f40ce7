// Node stacks of a lane's 64 contexts in four register files: entry d of context c sits in
// macro d mod 4, row 2c + (d >> 2). A step pops its top entry in stage 1 and pushes up to
// four consecutive entries in stage 13, one in each macro.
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

  // stage 13: push entries base + count - 1 - k, k = 0 nearest first, so the nearest is on top
  input  logic                  write_valid,
  input  logic [5:0]            write_context,
  input  logic [3:0]            write_base,
  input  logic [2:0]            write_count,
  input  logic [3:0][63:0]      write_entry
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

  // stage 13: entry and row for each macro
  logic [3:0] last;

  assign last = write_base + 4'(write_count) - 1'b1;

  for (genvar m = 0; m < 4; m++) begin : g_macro
    logic [1:0] rank;
    logic [3:0] depth;
    logic       write_here;

    // the entry at depth last - rank falls in macro m
    assign rank       = last[1:0] - 2'(m);
    assign depth      = last - 4'(rank);
    assign write_here = write_valid && 3'(rank) < write_count;

    dmt_regfile_128x64 u_regfile (
      .clk           (clk),
      .read_enable   (read_valid && top[1:0] == 2'(m)),
      .read_address  ({read_context, top[2]}),
      .read_data     (read_data[m]),
      .write_enable  (write_here),
      .write_address ({write_context, depth[2]}),
      .write_data    (write_entry[rank])
    );
  end

endmodule
