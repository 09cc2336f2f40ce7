// Request link ingress: takes a ray beat and then a triangle beat and holds them as one pair for setup.
// A beat of any other type than the expected one is accepted, dropped and reported; the expected type stays.
// The pair register is loaded straight from the link, so a ray beat can enter in the cycle where setup takes
// the previous pair, which keeps the rate at one pair every two cycles.
module dmt_ingress
  import dmt_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  // request link
  input  logic         req_valid,
  output logic         req_ready,
  // reserved bits of the beats are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [511:0] req_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // pair to setup
  output logic         pair_valid,
  input  logic         pair_ready,
  output logic [511:0] pair_ray,
  output logic [511:0] pair_triangle,

  // events to the registers
  output logic         event_ray_in,
  output logic         event_protocol_error,

  // a ray beat or a pair held, for STATUS.idle
  output logic         ray_held
);

  logic         expect_triangle;
  logic [15:0]  ray_id;
  logic [255:0] ray_body;
  logic [417:0] triangle_body;

  // beat decode
  logic beat_fire;
  logic ray_accept;
  logic triangle_accept;
  logic pair_taken;

  assign req_ready       = !rst && (!pair_valid || pair_ready);
  assign beat_fire       = req_valid && req_ready;
  assign ray_accept      = beat_fire && !expect_triangle && (req_data[3:0] == BEAT_RAY);
  assign triangle_accept = beat_fire && expect_triangle && (req_data[3:0] == BEAT_TRIANGLE);
  assign pair_taken      = pair_valid && pair_ready;

  // expected beat type
  always_ff @(posedge clk) begin
    if (rst) begin
      expect_triangle <= 1'b0;
    end else if (ray_accept) begin
      expect_triangle <= 1'b1;
    end else if (triangle_accept) begin
      expect_triangle <= 1'b0;
    end
  end

  // pair valid until setup takes it
  always_ff @(posedge clk) begin
    if (rst) begin
      pair_valid <= 1'b0;
    end else if (triangle_accept) begin
      pair_valid <= 1'b1;
    end else if (pair_taken) begin
      pair_valid <= 1'b0;
    end
  end

  // Fields load on every free cycle of their half, whatever the beat; only an
  // accepted beat of the right type moves the state on, so a stray load is
  // overwritten before use. This keeps the link's data bits out of the enables.
  always_ff @(posedge clk) begin
    if (req_ready && !expect_triangle) begin
      ray_id   <= req_data[19:4];
      ray_body <= req_data[287:32];
    end
  end

  always_ff @(posedge clk) begin
    if (req_ready && expect_triangle) begin
      triangle_body <= req_data[481:64];
    end
  end

  // pair with reserved bits zero
  assign pair_ray      = {224'd0, ray_body, 12'd0, ray_id, BEAT_RAY};
  assign pair_triangle = {30'd0, triangle_body, 60'd0, BEAT_TRIANGLE};

  // events
  assign event_ray_in = pair_taken;
  assign ray_held     = expect_triangle || pair_valid;

  // registered, since its decode starts at the link's input pins
  always_ff @(posedge clk) begin
    if (rst) begin
      event_protocol_error <= 1'b0;
    end else begin
      event_protocol_error <= beat_fire && !ray_accept && !triangle_accept;
    end
  end

endmodule
