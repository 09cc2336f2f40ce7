// Behavioural model of the kit clock-gate cell ICGx1_ASAP7_75t_R for RTL benches, which then need not load the kit's whole sequential cell library.
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  // latch open while the clock is low
  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
