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

  // core cycles of the last request: its raise, the first rclk edge that sees it, and the
  // rclk edge that sees its reg_ack
  longint      raise_cycle = 0;
  longint      seen_cycle = 0;
  longint      ack_cycle = 0;
  bit          seen = 1'b0;
  bit          taken = 1'b0;

  // accesses completed
  int          accesses = 0;

  // the last access completed, for the checks that watch accesses
  logic        done_write = 1'b0;
  logic [11:0] done_address = '0;
  logic [31:0] done_data = '0;
  longint      done_raise_cycle = 0;
  longint      done_seen_cycle = 0;
  longint      done_ack_cycle = 0;

  // The bench's runs and its STATUS poller share the port. An access holds it from its raise
  // to the fall of reg_ack; the poller raises nothing while an access of a run waits for it.
  bit          port_busy = 1'b0;
  int          port_waiting = 0;

  initial begin
    reg_req   = 1'b0;
    reg_we    = 1'b0;
    reg_addr  = '0;
    reg_wdata = '0;
  end

  // Raises a request at once, or at the first falling edge of rclk with the port free; called
  // on a falling edge of rclk, or while rclk is stopped.
  task automatic raise(input logic write, input logic [11:0] address, input logic [31:0] data);
    if (port_busy) begin
      port_waiting++;
      while (port_busy) begin
        @(negedge rclk);
      end
      port_waiting--;
    end
    port_busy   = 1'b1;
    reg_we      = write;
    reg_addr    = address;
    reg_wdata   = data;
    reg_req     = 1'b1;
    raise_cycle = cycle;
    seen        = 1'b0;
    taken       = 1'b0;
  endtask

  // The rclk domain leaves reset at the second rclk edge after rst_n rises (interface, Reset),
  // so a request can first be seen at the third. This matters where rclk is stopped as rst_n
  // rises and a request waits for it. A request whose read data has not been taken when rst_n
  // falls is served again after the reset, whatever the block did with it before, so it is
  // seen anew.
  int          edges_since_reset = 0;

  always @(posedge rclk or negedge rst_n) begin
    if (rst_n !== 1'b1) begin
      edges_since_reset = 0;
      if (!taken) begin
        seen = 1'b0;
      end
    end else begin
      if (edges_since_reset < 3) begin
        edges_since_reset++;
      end
      if (reg_req === 1'b1 && !seen && edges_since_reset == 3) begin
        seen = 1'b1;
        seen_cycle = cycle;
      end
    end
  end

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
    ack_cycle = cycle;
    taken = 1'b1;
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
    done_write       = reg_we;
    done_address     = reg_addr;
    done_data        = data;
    done_raise_cycle = raise_cycle;
    done_seen_cycle  = seen_cycle;
    done_ack_cycle   = ack_cycle;
    port_busy        = 1'b0;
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
