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
  output logic                    request_level,
  output logic                    held_write,
  output logic [11:0]             held_address,
  output logic [STEP_LIMIT_W-1:0] held_write_data,

  // crossing from the clk side: a done level and the read data it qualifies
  input  logic                    done_level,
  input  logic [31:0]             read_data_hold
);

  // request level into the synchroniser straight from a flop
  always_ff @(posedge rclk) begin
    if (rrst) begin
      request_level <= 1'b0;
    end else begin
      request_level <= reg_req;
    end
  end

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
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= done_sync;
    end
  end

  // read data taken once, when done first arrives; the hold register is settled by then
  always_ff @(posedge rclk) begin
    if (rrst) begin
      reg_rdata <= '0;
    end else if (done_sync && !reg_ack) begin
      reg_rdata <= read_data_hold;
    end
  end

endmodule
