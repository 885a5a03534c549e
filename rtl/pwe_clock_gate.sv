module pwe_clock_gate (
  input logic clk,
  input logic enable,
  input logic rst_n,
  input logic test_enable,
  output logic gclk
);

  // open during reset so the synchronous reset reaches gated registers
  logic gate_enable;
  assign gate_enable = enable | ~rst_n;

  ICGx1_ASAP7_75t_R u_icg (
    .GCLK(gclk),
    .ENA(gate_enable),
    .SE(test_enable),
    .CLK(clk)
  );

endmodule
