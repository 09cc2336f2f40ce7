// Hit link egress: picks one record a cycle, round robin over the lanes and setup's direct records,
// and sends it through a two-entry skid buffer. The sources see ready only from registered state, so
// hit_ready has no combinational path back into the lanes or setup.
module dmt_egress #(
  parameter int LANES = 2
) (
  input  logic                    clk,
  input  logic                    rst,

  // records from the lanes
  input  logic [LANES-1:0]        record_valid,
  output logic [LANES-1:0]        record_ready,
  input  logic [LANES-1:0][127:0] record_data,

  // records from setup (rays that never enter a lane)
  input  logic                    direct_valid,
  output logic                    direct_ready,
  input  logic [127:0]            direct_record,

  // hit link
  output logic                    hit_valid,
  input  logic                    hit_ready,
  output logic [127:0]            hit_data,

  // event to the registers
  output logic                    event_ray_out
);

  localparam int SOURCES = LANES + 1;

  // sources: lanes first, setup last
  logic [SOURCES-1:0]        request;
  logic [SOURCES-1:0][127:0] source_record;

  assign request       = {direct_valid, record_valid};
  assign source_record = {direct_record, record_data};

  // round robin: lowest request above the last grant, else lowest request
  logic [SOURCES-1:0] priority_mask;
  logic [SOURCES-1:0] masked_request;
  logic [SOURCES-1:0] chosen_request;
  logic [SOURCES-1:0] grant;

  assign masked_request = request & priority_mask;
  assign chosen_request = (masked_request != '0) ? masked_request : request;
  assign grant          = chosen_request & (~chosen_request + 1'b1);

  // selected record
  logic [127:0] selected_record;

  always_comb begin
    selected_record = '0;
    for (int source = 0; source < SOURCES; source++) begin
      if (grant[source]) begin
        selected_record = source_record[source];
      end
    end
  end

  // skid buffer: the output entry drives the link, the skid entry catches one record while it stalls
  logic         skid_valid;
  logic [127:0] skid_record;
  logic         accept;
  logic         output_free;

  assign accept      = (request != '0) && !skid_valid;
  assign output_free = !hit_valid || hit_ready;

  assign record_ready = grant[LANES-1:0] & {LANES{!skid_valid}};
  assign direct_ready = grant[LANES] && !skid_valid;

  // priority moves past each grant taken
  always_ff @(posedge clk) begin
    if (rst) begin
      priority_mask <= '0;
    end else if (accept) begin
      priority_mask <= ~(grant | (grant - 1'b1));
    end
  end

  // output entry
  always_ff @(posedge clk) begin
    if (rst) begin
      hit_valid <= 1'b0;
    end else if (output_free) begin
      hit_valid <= skid_valid || accept;
    end
  end

  always_ff @(posedge clk) begin
    if (output_free) begin
      if (skid_valid) begin
        hit_data <= skid_record;
      end else if (accept) begin
        hit_data <= selected_record;
      end
    end
  end

  // skid entry
  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
    end else if (output_free) begin
      skid_valid <= 1'b0;
    end else if (accept) begin
      skid_valid <= 1'b1;
    end
  end

  // Loaded whenever the output entry is full, taken or not, so that hit_ready
  // (a late input pin) does not drive this register's enable.
  always_ff @(posedge clk) begin
    if (accept && hit_valid) begin
      skid_record <= selected_record;
    end
  end

  // registered, since the handshake includes the link's input pin
  always_ff @(posedge clk) begin
    if (rst) begin
      event_ray_out <= 1'b0;
    end else begin
      event_ray_out <= hit_valid && hit_ready;
    end
  end

endmodule
