module utilization_full ();
  fakeram_256x64 rules_low ();
  fakeram_256x64 rules_high ();
endmodule
