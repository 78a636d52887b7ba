// Runs a testbench with the activity probe of its design instance beside it.
module power_activity;

  `POWER_BENCH bench ();
  power_probe probe ();

endmodule
