// The flush gap bench at gaps from 2.5 to 40 ns.
module flush_gap_sweep_tb;
  flush_gap_tb #(.WIDE_GAPS(1'b1)) sweep ();
endmodule
