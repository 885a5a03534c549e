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
  logic held;

  always_ff @(posedge clk) begin
    meta <= rst_in_n;
    stable <= meta;
    held <= stable;
  end

  // the level of the coming edge is taken from the synchronizer's output, not its first stage, which
  // must feed nothing but the second
  assign rst_next_n = test_mode ? rst_in_n : stable;

  // scan bypass
  assign rst_out_n = test_mode ? rst_in_n : held;

endmodule
