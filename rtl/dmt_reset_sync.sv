// Reset synchroniser: asserts at once when rst_n falls, releases two clock edges after rst_n rises.
module dmt_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_out
);

  logic release_stage;

  // the only asynchronous reset of the block
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_stage <= 1'b1;
      rst_out       <= 1'b1;
    end else begin
      release_stage <= 1'b0;
      rst_out       <= release_stage;
    end
  end

endmodule
