module goldeneye_pwe_tb;

  // delays are in ns, whatever the default time unit
  timeunit 1ns;
  timeprecision 1ps;

  // the design's default
  localparam int REORDER_CONTEXTS = 33;

  `include "pwe_tb_harness.svh"

  goldeneye_pwe dut (.*);

endmodule
