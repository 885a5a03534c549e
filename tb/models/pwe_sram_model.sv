module pwe_sram_model #(
  parameter int BITS = 32,
  parameter int DEPTH = 256,
  parameter int ADDR_BITS = 8
) (
  output logic [BITS-1:0] rd_out,
  input logic [ADDR_BITS-1:0] addr_in,
  input logic we_in,
  input logic [BITS-1:0] wd_in,
  input logic clk,
  input logic ce_in
);

  logic [BITS-1:0] memory [DEPTH];

  // a write replaces the whole word; read data is undefined after a write or an idle cycle
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
        rd_out <= 'x;
      end else begin
        rd_out <= memory[addr_in];
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
