// Rising edges seen at one clock pin over a bench run, printed when the run ends.
module clock_edge_probe (
  input logic clk
);

  timeunit 1ns;
  timeprecision 1ps;

  longint unsigned edges = 0;

  always @(posedge clk) begin
    edges <= edges + 1;
  end

  final begin
    $display("CLOCK_EDGES %m %0d %0.3f", edges, $realtime);
  end

endmodule

// MACRO CLOCK PINS
bind sram_128x64 clock_edge_probe u_write_clock_probe (.clk(write_clk));
bind sram_128x64 clock_edge_probe u_read_clock_probe (.clk(read_clk));
bind sram_256x64 clock_edge_probe u_clock_probe (.clk(clk));

// BLOCK CLOCK PORTS
bind fault_injector clock_edge_probe u_gen_clock_probe (.clk(gen_clk));
bind fault_injector clock_edge_probe u_port_clock_probe (.clk(port_clk));
