// Behavioral model of the kit's integrated clock gate for local simulations.
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  // The enable latch is open while the clock is low, in the same form as the model that the sign-off bench
  // uses, so that both see the same gated edges.
  logic enable_latched;

  always_latch begin
    if (!CLK) enable_latched = ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
