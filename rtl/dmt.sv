// Displaced micro-triangle intersection unit, one per streaming multiprocessor.
// Rays and triangles come in on the west request link, each lane walks the
// triangle's displacement block, the secant unit refines leaves, and hits leave
// on the west hit link. The block cache fills from the L1 over the north link.
module dmt
  import dmt_pkg::*;
#(
  parameter int LANES       = 1,
  parameter int SCAN_CHAINS = 60
) (
  // core clock and reset
  input  logic                   clk,
  input  logic                   rst_n,

  // request link, west edge
  input  logic                   req_valid,
  output logic                   req_ready,
  input  logic [511:0]           req_data,

  // hit link, west edge
  output logic                   hit_valid,
  input  logic                   hit_ready,
  output logic [127:0]           hit_data,

  // L1 link, north edge
  output logic                   l1_req_valid,
  output logic [47:0]            l1_req_data,
  input  logic                   l1_rsp_valid,
  input  logic [511:0]           l1_rsp_data,

  // register port on its own clock, south edge
  input  logic                   rclk,
  input  logic                   reg_req,
  input  logic                   reg_we,
  input  logic [11:0]            reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_ack,
  output logic [31:0]            reg_rdata,

  // scan, south edge; chains are stitched by the layout flow
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // resets, one synchroniser per clock domain
  logic rst;
  logic rrst;

  dmt_reset_sync u_rst_sync_clk (
    .clk     (clk),
    .rst_n   (rst_n),
    .rst_out (rst)
  );

  dmt_reset_sync u_rst_sync_rclk (
    .clk     (rclk),
    .rst_n   (rst_n),
    .rst_out (rrst)
  );

  assign scan_out = '0;

  // ingress to setup
  logic         pair_valid;
  logic         pair_ready;
  logic [511:0] pair_ray;
  logic [511:0] pair_triangle;
  logic         event_ray_in;
  logic         event_protocol_error;
  logic         ray_held;

  // setup to lanes and egress
  logic [LANES-1:0] admit_valid;
  logic [LANES-1:0] admit_ready;
  logic [255:0]     admit_state_a;
  logic [255:0]     admit_state_b;
  logic             direct_valid;
  logic             direct_ready;
  logic [127:0]     direct_record;

  // lanes to crossbar
  logic [LANES-1:0]                  bank_req_valid;
  logic [LANES-1:0][LINE_ADDR_W-1:0] bank_req_line;
  logic [LANES-1:0][5:0]             bank_req_context;
  logic [LANES-1:0]                  bank_rsp_valid;
  logic [LANES-1:0]                  bank_rsp_hit;
  logic [LANES-1:0]                  bank_rsp_retry;
  logic [LANES-1:0][3:0]             bank_rsp_entry;
  logic [LANES-1:0][1:0]             bank_rsp_generation;
  logic [LANES-1:0][LINE_BITS-1:0]   bank_rsp_data;

  // slot fill rule: every lane sees every lane's resident lines
  logic [LANES-1:0][SLOTS-1:0]                  slot_busy;
  logic [LANES-1:0][SLOTS-1:0][LINE_ADDR_W-1:0] slot_line;

  // crossbar to banks
  logic [BANKS-1:0]                  read_valid;
  logic [BANKS-1:0][SET_W-1:0]       read_set;
  logic [BANKS-1:0][TAG_W-1:0]       read_tag;
  logic [BANKS-1:0]                  bank_out_valid;
  logic [BANKS-1:0]                  bank_out_hit;
  logic [BANKS-1:0]                  bank_out_victim;
  logic [BANKS-1:0][LINE_BITS-1:0]   bank_out_data;

  // miss table lookups, fills and wake-ups
  logic [BANKS-1:0]                  lookup_valid;
  logic [BANKS-1:0][LINE_ADDR_W-1:0] lookup_line;
  logic [BANKS-1:0]                  lookup_victim;
  logic [BANKS-1:0][5:0]             lookup_context;
  logic [BANKS-1:0][3:0]             lookup_entry;
  logic [BANKS-1:0][1:0]             lookup_generation;
  logic [BANKS-1:0]                  lookup_retry;
  logic [BANKS-1:0]                  lookup_bounce;
  logic [LANES-1:0]                  waiter_valid;
  logic [LANES-1:0][5:0]             waiter_context;
  logic [LANES-1:0][3:0]             waiter_entry;
  logic [BANKS-1:0]                  fill_valid;
  logic                              fill_way;
  logic [SET_W-1:0]                  fill_set;
  logic [TAG_W-1:0]                  fill_tag;
  logic [LINE_BITS-1:0]              fill_data;
  logic [MISS_ENTRIES-1:0]           miss_pending;
  logic [MISS_ENTRIES-1:0][1:0]      miss_generation;
  logic                              wake_valid;
  logic [3:0]                        wake_entry;
  logic [1:0]                        wake_generation;

  // flush sequence
  logic             flush_start;
  logic             flush_hold;
  logic             flush_clear;
  logic             flush_draining;
  logic [LANES-1:0] restart_pending;
  logic             flush_busy;

  // leaves and results
  logic [LANES-1:0]                 leaf_valid;
  logic [LANES-1:0]                 leaf_ready;
  logic [LANES-1:0][LEAF_W-1:0]     leaf_data;
  logic [LANES-1:0]                 result_valid;
  logic [RES_CTX_W-1:0]             result_context;
  logic [RES_W-1:0]                 result_data;

  // records to egress
  logic [LANES-1:0]         record_valid;
  logic [LANES-1:0]         record_ready;
  logic [LANES-1:0][127:0]  record_data;

  // control and events
  logic [STEP_LIMIT_W-1:0]  step_limit;
  logic [LANES-1:0]         event_step;
  logic [LANES-1:0][5:0]    commit_context;
  logic [LANES-1:0]         lane_idle;
  logic                     event_ray_out;
  logic                     event_l1_request;
  logic                     event_l1_error;

  assign flush_busy = flush_draining | (|restart_pending);

  dmt_ingress u_ingress (
    .clk                  (clk),
    .rst                  (rst),
    .req_valid            (req_valid),
    .req_ready            (req_ready),
    .req_data             (req_data),
    .pair_valid           (pair_valid),
    .pair_ready           (pair_ready),
    .pair_ray             (pair_ray),
    .pair_triangle        (pair_triangle),
    .event_ray_in         (event_ray_in),
    .event_protocol_error (event_protocol_error),
    .ray_held             (ray_held)
  );

  dmt_setup #(.LANES(LANES)) u_setup (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .pair_valid    (pair_valid),
    .pair_ready    (pair_ready),
    .pair_ray      (pair_ray),
    .pair_triangle (pair_triangle),
    .admit_valid   (admit_valid),
    .admit_ready   (admit_ready),
    .admit_state_a (admit_state_a),
    .admit_state_b (admit_state_b),
    .direct_valid  (direct_valid),
    .direct_ready  (direct_ready),
    .direct_record (direct_record)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    dmt_lane #(.LANES(LANES), .LANE(lane)) u_lane (
      .clk                 (clk),
      .rst                 (rst),
      .scan_en             (scan_en),
      .admit_valid         (admit_valid[lane]),
      .admit_ready         (admit_ready[lane]),
      .admit_state_a       (admit_state_a),
      .admit_state_b       (admit_state_b),
      .slot_busy_all       (slot_busy),
      .slot_line_all       (slot_line),
      .slot_busy           (slot_busy[lane]),
      .slot_line           (slot_line[lane]),
      .bank_req_valid      (bank_req_valid[lane]),
      .bank_req_line       (bank_req_line[lane]),
      .bank_req_context    (bank_req_context[lane]),
      .bank_rsp_valid      (bank_rsp_valid[lane]),
      .bank_rsp_hit        (bank_rsp_hit[lane]),
      .bank_rsp_retry      (bank_rsp_retry[lane]),
      .bank_rsp_entry      (bank_rsp_entry[lane]),
      .bank_rsp_generation (bank_rsp_generation[lane]),
      .bank_rsp_data       (bank_rsp_data[lane]),
      .miss_pending        (miss_pending),
      .miss_generation     (miss_generation),
      .wake_valid          (wake_valid),
      .wake_entry          (wake_entry),
      .wake_generation     (wake_generation),
      .flush_hold          (flush_hold),
      .flush_clear         (flush_clear),
      .restart_pending     (restart_pending[lane]),
      .step_limit          (step_limit),
      .leaf_valid          (leaf_valid[lane]),
      .leaf_ready          (leaf_ready[lane]),
      .leaf_data           (leaf_data[lane]),
      .result_valid        (result_valid[lane]),
      .result_context      (result_context),
      .result_data         (result_data),
      .record_valid        (record_valid[lane]),
      .record_ready        (record_ready[lane]),
      .record_data         (record_data[lane]),
      .event_step          (event_step[lane]),
      .commit_context      (commit_context[lane]),
      .idle                (lane_idle[lane])
    );
  end

  dmt_xbar #(.LANES(LANES)) u_xbar (
    .clk                 (clk),
    .rst                 (rst),
    .flush_hold          (flush_hold),
    .bank_req_valid      (bank_req_valid),
    .bank_req_line       (bank_req_line),
    .bank_req_context    (bank_req_context),
    .bank_rsp_valid      (bank_rsp_valid),
    .bank_rsp_hit        (bank_rsp_hit),
    .bank_rsp_retry      (bank_rsp_retry),
    .bank_rsp_entry      (bank_rsp_entry),
    .bank_rsp_generation (bank_rsp_generation),
    .bank_rsp_data       (bank_rsp_data),
    .fill_busy           (fill_valid),
    .read_valid          (read_valid),
    .read_set            (read_set),
    .read_tag            (read_tag),
    .bank_out_valid      (bank_out_valid),
    .bank_out_hit        (bank_out_hit),
    .bank_out_victim     (bank_out_victim),
    .bank_out_data       (bank_out_data),
    .lookup_valid        (lookup_valid),
    .lookup_line         (lookup_line),
    .lookup_victim       (lookup_victim),
    .lookup_context      (lookup_context),
    .lookup_entry        (lookup_entry),
    .lookup_generation   (lookup_generation),
    .lookup_retry        (lookup_retry),
    .lookup_bounce       (lookup_bounce),
    .waiter_valid        (waiter_valid),
    .waiter_context      (waiter_context),
    .waiter_entry        (waiter_entry)
  );

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    dmt_bank u_bank (
      .clk         (clk),
      .rst         (rst),
      .scan_en     (scan_en),
      .read_valid  (read_valid[bank]),
      .read_set    (read_set[bank]),
      .read_tag    (read_tag[bank]),
      .fill_valid  (fill_valid[bank]),
      .fill_way    (fill_way),
      .fill_set    (fill_set),
      .fill_tag    (fill_tag),
      .fill_data   (fill_data),
      .flush_clear (flush_clear),
      .out_valid   (bank_out_valid[bank]),
      .out_hit     (bank_out_hit[bank]),
      .out_victim  (bank_out_victim[bank]),
      .out_data    (bank_out_data[bank])
    );
  end

  dmt_miss #(.LANES(LANES)) u_miss (
    .clk               (clk),
    .rst               (rst),
    .lookup_valid      (lookup_valid),
    .lookup_line       (lookup_line),
    .lookup_victim     (lookup_victim),
    .lookup_context    (lookup_context),
    .lookup_entry      (lookup_entry),
    .lookup_generation (lookup_generation),
    .lookup_retry      (lookup_retry),
    .lookup_bounce     (lookup_bounce),
    .waiter_valid      (waiter_valid),
    .waiter_context    (waiter_context),
    .waiter_entry      (waiter_entry),
    .commit_valid      (event_step),
    .commit_context    (commit_context),
    .miss_pending      (miss_pending),
    .miss_generation   (miss_generation),
    .wake_valid        (wake_valid),
    .wake_entry        (wake_entry),
    .wake_generation   (wake_generation),
    .fill_valid        (fill_valid),
    .fill_way          (fill_way),
    .fill_set          (fill_set),
    .fill_tag          (fill_tag),
    .fill_data         (fill_data),
    .l1_req_valid      (l1_req_valid),
    .l1_req_data       (l1_req_data),
    .l1_rsp_valid      (l1_rsp_valid),
    .l1_rsp_data       (l1_rsp_data),
    .flush_start       (flush_start),
    .flush_hold        (flush_hold),
    .flush_clear       (flush_clear),
    .flush_draining    (flush_draining),
    .event_l1_request  (event_l1_request),
    .event_l1_error    (event_l1_error)
  );

  dmt_secant #(.LANES(LANES)) u_secant (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .leaf_valid     (leaf_valid),
    .leaf_ready     (leaf_ready),
    .leaf_data      (leaf_data),
    .result_valid   (result_valid),
    .result_context (result_context),
    .result_data    (result_data)
  );

  dmt_egress #(.LANES(LANES)) u_egress (
    .clk           (clk),
    .rst           (rst),
    .record_valid  (record_valid),
    .record_ready  (record_ready),
    .record_data   (record_data),
    .direct_valid  (direct_valid),
    .direct_ready  (direct_ready),
    .direct_record (direct_record),
    .hit_valid     (hit_valid),
    .hit_ready     (hit_ready),
    .hit_data      (hit_data),
    .event_ray_out (event_ray_out)
  );

  dmt_regs #(.LANES(LANES)) u_regs (
    .rclk                 (rclk),
    .rrst                 (rrst),
    .reg_req              (reg_req),
    .reg_we               (reg_we),
    .reg_addr             (reg_addr),
    .reg_wdata            (reg_wdata),
    .reg_ack              (reg_ack),
    .reg_rdata            (reg_rdata),
    .clk                  (clk),
    .rst                  (rst),
    .flush_start          (flush_start),
    .flush_busy           (flush_busy),
    .step_limit           (step_limit),
    .lane_idle            (lane_idle),
    .ray_held             (ray_held),
    .event_ray_in         (event_ray_in),
    .event_ray_out        (event_ray_out),
    .event_step           (event_step),
    .event_l1_request     (event_l1_request),
    .event_l1_error       (event_l1_error),
    .event_protocol_error (event_protocol_error)
  );

endmodule
