// Two-flop synchroniser for levels that cross into the clk domain; no reset, since the source settles first.
module dmt_sync2 #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] first_stage;

  // first flop may go metastable; second resolves it
  always_ff @(posedge clk) begin
    first_stage <= d;
    q           <= first_stage;
  end

endmodule
