// The link gate cases with resets of three cycles, the length that erratum E-4 asks of release 2.1.
module link_gate_3_tb;
  link_gate_tb #(.RESET_CYCLES(3)) cases ();
endmodule
