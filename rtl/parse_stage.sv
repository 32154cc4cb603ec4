// Pipeline register with a reset valid bit and a clock-gated payload.
module parse_stage #(
  parameter int WIDTH = 16
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_enable,
  input  logic              valid_in,
  input  logic [WIDTH-1:0]  data_in,
  output logic              valid_out,
  output logic [WIDTH-1:0]  data_out
);

  logic gated_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (valid_in),
    .test_enable (scan_enable),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_out <= 1'b0;
    end else begin
      valid_out <= valid_in;
    end
  end

  always_ff @(posedge gated_clk) begin
    data_out <= data_in;
  end

endmodule
