module pwe_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter int COUNT_BITS = $clog2(DEPTH + 1)
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  input  logic pop,
  output logic pop_valid,
  output logic [WIDTH-1:0] pop_data,
  output logic [COUNT_BITS-1:0] count
);

  localparam int POINTER_BITS = DEPTH > 1 ? $clog2(DEPTH) : 1;

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [WIDTH-1:0] entries [2**POINTER_BITS];

  function automatic logic [POINTER_BITS-1:0] following(input logic [POINTER_BITS-1:0] pointer);
    following = pointer == POINTER_BITS'(DEPTH - 1) ? '0 : pointer + 1'b1;
  endfunction

  assign pop_valid = count != '0;
  assign pop_data = entries[read_pointer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= following(write_pointer);
      end
      if (pop) begin
        read_pointer <= following(read_pointer);
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  // gated entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clock;
    logic [WIDTH-1:0] entry;

    pwe_clock_gate u_gate (
      .clk(clk),
      .enable(push && write_pointer == POINTER_BITS'(i)),
      .rst_n(rst_n),
      .test_enable(scan_en),
      .gclk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= push_data;
    end

    assign entries[i] = entry;
  end

  // spare entries, never read
  for (genvar i = DEPTH; i < 2**POINTER_BITS; i++) begin : g_spare
    assign entries[i] = '0;
  end

endmodule
