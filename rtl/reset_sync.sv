// Reset synchronizer whose assertion and release both follow the clock.
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,      // raw reset pin, asynchronous
  input  logic scan_mode,
  output logic rst_n_out      // synchronous reset for the domain's logic
);

  // Both edges go through two flops, so that no register behind this reset sees
  // an assertion in mid-cycle and captures a mix of old and new state.
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  // In scan mode the pin drives the domain's reset directly.
  assign rst_n_out = scan_mode ? rst_n_in : stage2;

endmodule
