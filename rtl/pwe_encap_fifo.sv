module pwe_encap_fifo #(
  parameter int DEPTH = 6,
  parameter int WIDTH = 290
) (
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic push,
  input logic [WIDTH-1:0] push_data,
  input logic pop,
  output logic head_valid,
  output logic [WIDTH-1:0] head_data
);

  logic [DEPTH-1:0] write_pointer;
  logic [DEPTH-1:0] read_pointer;
  logic [$clog2(DEPTH+1)-1:0] count;
  logic [WIDTH-1:0] entry [DEPTH];

  assign head_valid = count != '0;

  // one-hot pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= DEPTH'(1);
      read_pointer <= DEPTH'(1);
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= {write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]};
      end
      if (pop) begin
        read_pointer <= {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]};
      end
      count <= count + ($clog2(DEPTH+1))'(push) - ($clog2(DEPTH+1))'(pop);
    end
  end

  // storage, one gated clock per entry
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;
    logic [WIDTH-1:0] stored;

    pwe_clock_gate u_gate (
      .clk(clk),
      .enable(push & write_pointer[i]),
      .rst_n(rst_n),
      .test_enable(scan_en),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= push_data;
    end

    assign entry[i] = stored;
  end

  // head select
  always_comb begin
    head_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_data = head_data | ({WIDTH{read_pointer[i]}} & entry[i]);
    end
  end

endmodule
