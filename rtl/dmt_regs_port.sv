// Register port, rclk side: registers the 4-phase request with its address and data for the clk side,
// and raises the acknowledge when the clk side's done level has crossed back.
module dmt_regs_port
  import dmt_pkg::*;
(
  input  logic                    rclk,
  input  logic                    rrst,

  // register port
  input  logic                    reg_req,
  input  logic                    reg_we,
  input  logic [11:0]             reg_addr,
  // only the bits that a register takes are held
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]             reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                    reg_ack,
  output logic [31:0]             reg_rdata,

  // crossing to the clk side: a request level and the fields it qualifies
  output logic                    request_out,
  output logic                    held_write,
  output logic [11:0]             held_address,
  output logic [STEP_LIMIT_W-1:0] held_write_data,

  // crossing from the clk side: a done level and the read data it qualifies
  input  logic                    done_level,
  input  logic [31:0]             read_data_hold
);

  // request level into the synchroniser from a flop
  logic request_level;

  always_ff @(posedge rclk) begin
    if (rrst) begin
      request_level <= 1'b0;
    end else begin
      request_level <= reg_req;
    end
  end

  // The level and the acknowledge read low for as long as rrst is high, since rst_n
  // sets rrst at once and the other domain may leave reset before any rclk edge,
  // or with rclk stopped.
  logic acknowledge;

  assign request_out = request_level && !rrst;
  assign reg_ack     = acknowledge && !rrst;

  // The requester holds the fields from the request until the acknowledge, and the
  // clk side reads them only in its access, which comes before the acknowledge.
  always_ff @(posedge rclk) begin
    held_write      <= reg_we;
    held_address    <= reg_addr;
    held_write_data <= reg_wdata[STEP_LIMIT_W-1:0];
  end

  // done level back into rclk
  logic done_sync;

  dmt_sync2 u_done_sync (
    .clk (rclk),
    .d   (done_level),
    .q   (done_sync)
  );

  // acknowledge follows the done level
  always_ff @(posedge rclk) begin
    if (rrst) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= done_sync;
    end
  end

  // read data taken once, when done first arrives; the hold register is settled by then
  always_ff @(posedge rclk) begin
    if (rrst) begin
      reg_rdata <= '0;
    end else if (done_sync && !acknowledge) begin
      reg_rdata <= read_data_hold;
    end
  end

endmodule
