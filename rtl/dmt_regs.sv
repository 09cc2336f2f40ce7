// Register file of the block in the clk domain, reached from the register port on rclk.
// A request level crosses into clk through a synchroniser; the clk side performs one access per
// request with the address and data that the rclk side holds, then raises a done level that crosses
// back. Event pulses from the units set ERROR bits and advance the 32-bit counters.
module dmt_regs
  import dmt_pkg::*;
#(
  parameter int LANES = 2
) (
  // register port clock domain
  input  logic                    rclk,
  input  logic                    rrst,
  input  logic                    reg_req,
  input  logic                    reg_we,
  input  logic [11:0]             reg_addr,
  input  logic [31:0]             reg_wdata,
  output logic                    reg_ack,
  output logic [31:0]             reg_rdata,

  // core clock domain
  input  logic                    clk,
  input  logic                    rst,

  // control and status
  output logic                    flush_start,
  input  logic                    flush_busy,
  output logic [STEP_LIMIT_W-1:0] step_limit,
  input  logic [LANES-1:0]        lane_idle,
  input  logic                    ray_held,

  // events
  input  logic                    event_ray_in,
  input  logic                    event_ray_out,
  input  logic [LANES-1:0]        event_step,
  input  logic                    event_l1_request,
  input  logic                    event_l1_error,
  input  logic                    event_protocol_error
);

  // register offsets (DMT interface, Register port)
  localparam logic [11:0] OFFSET_ID          = 12'h000;
  localparam logic [11:0] OFFSET_CONTROL     = 12'h004;
  localparam logic [11:0] OFFSET_STATUS      = 12'h008;
  localparam logic [11:0] OFFSET_STEP_LIMIT  = 12'h00C;
  localparam logic [11:0] OFFSET_ERROR       = 12'h010;
  localparam logic [11:0] OFFSET_RAYS_IN     = 12'h014;
  localparam logic [11:0] OFFSET_RAYS_OUT    = 12'h018;
  localparam logic [11:0] OFFSET_STEPS       = 12'h01C;
  localparam logic [11:0] OFFSET_L1_REQUESTS = 12'h020;

  localparam logic [31:0] BLOCK_ID = 32'h444D_5400 + LANES;

  localparam int STEP_COUNT_W = $clog2(LANES + 1);

  // rclk side
  logic                    request_out;
  logic                    held_write;
  logic [11:0]             held_address;
  logic [STEP_LIMIT_W-1:0] held_write_data;
  logic                    done_out;
  logic [31:0]             read_data_hold;

  dmt_regs_port u_port (
    .rclk            (rclk),
    .rrst            (rrst),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .request_out     (request_out),
    .held_write      (held_write),
    .held_address    (held_address),
    .held_write_data (held_write_data),
    .done_level      (done_out),
    .read_data_hold  (read_data_hold)
  );

  // request level into clk
  logic request_sync;

  dmt_sync2 u_request_sync (
    .clk (clk),
    .d   (request_out),
    .q   (request_sync)
  );

  // One access per request: done rises with the access and falls when the request
  // has gone. In reset done stays low, so a held request is served after reset.
  logic done_level;
  logic access;
  logic access_write;
  logic access_read;

  assign access       = request_sync && !done_level;
  assign access_write = access && held_write;
  assign access_read  = access && !held_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      done_level <= 1'b0;
    end else if (access) begin
      done_level <= 1'b1;
    end else if (!request_sync) begin
      done_level <= 1'b0;
    end
  end

  // done reads low for as long as rst is high, without a clk edge
  assign done_out = done_level && !rst;

  // write decode
  logic select_control;
  logic select_step_limit;
  logic select_error;

  assign select_control    = (held_address == OFFSET_CONTROL);
  assign select_step_limit = (held_address == OFFSET_STEP_LIMIT);
  assign select_error      = (held_address == OFFSET_ERROR);

  // events registered at entry, since they come from across the block
  logic             ray_in_pulse;
  logic             ray_out_pulse;
  logic [LANES-1:0] step_pulse;
  logic             l1_request_pulse;
  logic             l1_error_pulse;
  logic             protocol_error_pulse;

  always_ff @(posedge clk) begin
    if (rst) begin
      ray_in_pulse         <= 1'b0;
      ray_out_pulse        <= 1'b0;
      step_pulse           <= '0;
      l1_request_pulse     <= 1'b0;
      l1_error_pulse       <= 1'b0;
      protocol_error_pulse <= 1'b0;
    end else begin
      ray_in_pulse         <= event_ray_in;
      ray_out_pulse        <= event_ray_out;
      step_pulse           <= event_step;
      l1_request_pulse     <= event_l1_request;
      l1_error_pulse       <= event_l1_error;
      protocol_error_pulse <= event_protocol_error;
    end
  end

  // CONTROL: flush start pulse, ignored while a flush runs
  always_ff @(posedge clk) begin
    if (rst) begin
      flush_start <= 1'b0;
    end else begin
      flush_start <= access_write && select_control && held_write_data[0] && !flush_busy;
    end
  end

  // STEP_LIMIT
  always_ff @(posedge clk) begin
    if (rst) begin
      step_limit <= STEP_LIMIT_W'(STEP_LIMIT_RESET);
    end else if (access_write && select_step_limit) begin
      step_limit <= held_write_data;
    end
  end

  // read mux result, below
  logic [31:0] read_value;
  logic        mapped;

  // ERROR: events set, a written 1 clears; a set in the same cycle wins
  logic [2:0] error_bits;
  logic [2:0] error_set;
  logic [2:0] error_clear;

  assign error_set   = {access && !mapped, l1_error_pulse, protocol_error_pulse};
  assign error_clear = (access_write && select_error) ? held_write_data[2:0] : 3'b000;

  always_ff @(posedge clk) begin
    if (rst) begin
      error_bits <= 3'b000;
    end else begin
      error_bits <= (error_bits & ~error_clear) | error_set;
    end
  end

  // counters, 32 bits, wrapping
  logic [31:0]             rays_in_count;
  logic [31:0]             rays_out_count;
  logic [31:0]             steps_count;
  logic [31:0]             l1_requests_count;
  logic [STEP_COUNT_W-1:0] steps_this_cycle;

  always_comb begin
    steps_this_cycle = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      steps_this_cycle = steps_this_cycle + STEP_COUNT_W'(step_pulse[lane]);
    end
  end

  dmt_regs_counter u_rays_in (
    .clk   (clk),
    .rst   (rst),
    .step  (ray_in_pulse),
    .count (rays_in_count)
  );

  dmt_regs_counter u_rays_out (
    .clk   (clk),
    .rst   (rst),
    .step  (ray_out_pulse),
    .count (rays_out_count)
  );

  dmt_regs_counter #(.STEP_W(STEP_COUNT_W)) u_steps (
    .clk   (clk),
    .rst   (rst),
    .step  (steps_this_cycle),
    .count (steps_count)
  );

  dmt_regs_counter u_l1_requests (
    .clk   (clk),
    .rst   (rst),
    .step  (l1_request_pulse),
    .count (l1_requests_count)
  );

  // STATUS sampled into a register, since its sources lie across the block.
  // Idle needs every accepted ray to have its record: a ray is held by the
  // ingress, then by the ray-in entry register, then by RAYS_IN ahead of
  // RAYS_OUT. Comparing with RAYS_OUT's next value lets idle rise three
  // cycles after the last record's transfer rather than four.
  logic        status_flush_busy;
  logic        status_idle;
  logic [31:0] rays_out_next;
  logic        rays_all_out;

  assign rays_out_next = rays_out_count + 32'(ray_out_pulse);
  assign rays_all_out  = (rays_in_count == rays_out_next);

  always_ff @(posedge clk) begin
    if (rst) begin
      status_flush_busy <= 1'b0;
      status_idle       <= 1'b1;
    end else begin
      status_flush_busy <= flush_busy;
      status_idle       <= (&lane_idle) && !ray_held && !ray_in_pulse && rays_all_out;
    end
  end

  // read mux; CONTROL reads zero, other offsets read zero and are unmapped
  always_comb begin
    read_value = '0;
    mapped     = 1'b1;
    case (held_address)
      OFFSET_ID:          read_value = BLOCK_ID;
      OFFSET_CONTROL:     read_value = '0;
      OFFSET_STATUS:      read_value = {30'd0, status_idle, status_flush_busy};
      OFFSET_STEP_LIMIT:  read_value = 32'(step_limit);
      OFFSET_ERROR:       read_value = {29'd0, error_bits};
      OFFSET_RAYS_IN:     read_value = rays_in_count;
      OFFSET_RAYS_OUT:    read_value = rays_out_count;
      OFFSET_STEPS:       read_value = steps_count;
      OFFSET_L1_REQUESTS: read_value = l1_requests_count;
      default:            mapped     = 1'b0;
    endcase
  end

  // read data held for the rclk side
  always_ff @(posedge clk) begin
    if (access_read) begin
      read_data_hold <= read_value;
    end
  end

endmodule
