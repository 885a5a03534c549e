module pwe_reset_sync (
  input logic clk,
  input logic rst_in_n,
  input logic test_mode,
  output logic rst_out_n,
  output logic rst_next_n
);

  // no asynchronous clear, so assertion is synchronized as well as release
  logic meta;
  logic stable;

  always_ff @(posedge clk) begin
    meta <= rst_in_n;
    stable <= meta;
  end

  // scan bypass
  assign rst_out_n = test_mode ? rst_in_n : stable;

  // level that rst_out_n takes after the coming edge
  assign rst_next_n = test_mode ? rst_in_n : meta;

endmodule
