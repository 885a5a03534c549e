module fakeram7_2048x39 (
  output logic [38:0] rd_out,
  input logic [10:0] addr_in,
  input logic we_in,
  input logic [38:0] wd_in,
  input logic clk,
  input logic ce_in
);

  pwe_sram_model #(
    .BITS(39),
    .DEPTH(2048),
    .ADDR_BITS(11)
  ) u_model (
    .rd_out(rd_out),
    .addr_in(addr_in),
    .we_in(we_in),
    .wd_in(wd_in),
    .clk(clk),
    .ce_in(ce_in)
  );

endmodule
