// Register-port driver of the DMT bench: 4-phase accesses on rclk, driven on its falling
// edge so that no rising edge races them, and a monitor of the handshake. The monitor fails a run when reg_ack rises without a request, falls while
// the request is still high, changes reg_rdata while high, or is not 0 or 1 after reset.
module dmt_tb_regs
  import dmt_tb_pkg::*;
(
  // register clock, the bench's view of reset and the core cycle count
  input  logic        rclk,
  input  logic        rst_n,
  input  logic [63:0] cycle,

  // register port
  output logic        reg_req,
  output logic        reg_we,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);
  timeunit 1ns;
  timeprecision 1ps;

  // rclk cycles that an access may wait for each edge of reg_ack
  int          ack_timeout = 64;

  // core cycle at which the last request was raised
  longint      raise_cycle = 0;

  // accesses completed
  int          accesses = 0;

  initial begin
    reg_req   = 1'b0;
    reg_we    = 1'b0;
    reg_addr  = '0;
    reg_wdata = '0;
  end

  // Raises a request at once; called on a falling edge of rclk, or while rclk is stopped.
  task automatic raise(input logic write, input logic [11:0] address, input logic [31:0] data);
    reg_we      = write;
    reg_addr    = address;
    reg_wdata   = data;
    reg_req     = 1'b1;
    raise_cycle = cycle;
  endtask

  // Waits for reg_ack, takes reg_rdata, lowers the request and waits for reg_ack to fall.
  task automatic complete(input int timeout, output logic [31:0] data);
    int waited;
    waited = 0;
    do begin
      @(posedge rclk);
      waited++;
      if (waited > timeout && reg_ack !== 1'b1) begin
        $display("BENCH FAIL no reg_ack within %0d rclk cycles for %s of offset %h at cycle %0d",
                 timeout, reg_we ? "write" : "read", reg_addr, cycle);
        bench_stop();
      end
    end while (reg_ack !== 1'b1);
    data = reg_rdata;
    @(negedge rclk);
    reg_req = 1'b0;

    waited = 0;
    do begin
      @(posedge rclk);
      waited++;
      if (waited > timeout && reg_ack !== 1'b0) begin
        $display("BENCH FAIL reg_ack still high %0d rclk cycles after reg_req fell, offset %h, cycle %0d",
                 timeout, reg_addr, cycle);
        bench_stop();
      end
    end while (reg_ack !== 1'b0);
    accesses++;
  endtask

  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                        output logic [31:0] rdata);
    @(negedge rclk);
    raise(write, address, wdata);
    complete(ack_timeout, rdata);
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data);
    access(1'b0, address, '0, data);
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    access(1'b1, address, data, ignored);
  endtask

  // Reads a register and fails the run unless the masked value is the expected one.
  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected,
                             input logic [31:0] mask, input string what);
    logic [31:0] data;
    read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      $display("BENCH FAIL %s: offset %h reads %h, expected %h under mask %h, cycle %0d",
               what, address, data, expected, mask, cycle);
      bench_stop();
    end
  endtask

  // handshake monitor, on the values before each rclk edge
  initial begin
    logic        ack_before;
    logic [31:0] rdata_before;
    int          reset_edges;
    bit          defined;
    ack_before   = 1'b0;
    rdata_before = '0;
    reset_edges  = 0;
    defined      = 1'b0;
    forever begin
      @(posedge rclk);

      // reg_ack is 0 or 1 once reset has acted, and low while rst_n is
      if (defined && reg_ack !== 1'b0 && reg_ack !== 1'b1) begin
        $display("BENCH FAIL reg_ack is %b at cycle %0d", reg_ack, cycle);
        bench_stop();
      end
      if (!rst_n && reset_edges >= 1 && reg_ack !== 1'b0) begin
        $display("BENCH FAIL reg_ack high during reset at cycle %0d", cycle);
        bench_stop();
      end

      // 4-phase order: ack rises on a request, falls after it, holds reg_rdata while high
      if (rst_n && reg_ack === 1'b1 && ack_before !== 1'b1 && reg_req !== 1'b1) begin
        $display("BENCH FAIL reg_ack rose without a request at cycle %0d", cycle);
        bench_stop();
      end
      if (rst_n && reg_ack === 1'b0 && ack_before === 1'b1 && reg_req === 1'b1) begin
        $display("BENCH FAIL reg_ack fell while reg_req was high at cycle %0d", cycle);
        bench_stop();
      end
      if (rst_n && !reg_we && reg_ack === 1'b1 && ack_before === 1'b1 && reg_rdata !== rdata_before) begin
        $display("BENCH FAIL reg_rdata changed from %h to %h while reg_ack was high, cycle %0d",
                 rdata_before, reg_rdata, cycle);
        bench_stop();
      end

      if (!rst_n) begin
        if (reset_edges >= 1) begin
          defined = 1'b1;
        end
        reset_edges++;
      end else begin
        reset_edges = 0;
      end
      ack_before   = rst_n ? reg_ack : 1'b0;
      rdata_before = reg_rdata;
    end
  end

endmodule
