module pwe_contexts_tb;

  // delays are in ns, whatever the default time unit
  timeunit 1ns;
  timeprecision 1ps;

  // the top of the specification's range
  localparam int REORDER_CONTEXTS = 96;

  `include "pwe_tb_harness.svh"

  goldeneye_pwe #(
    .REORDER_CONTEXTS(REORDER_CONTEXTS)
  ) dut (.*);

endmodule
