// Integrated clock gate for one register group.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,   // scan_enable, so that every gated flop shifts
  output logic gated_clk
);

  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
