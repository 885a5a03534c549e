module scan_shift_tb;

  timeunit 1ns;
  timeprecision 10ps;

  import scan_chain_map::*;

  localparam real HALF_PERIOD = 5.0;
  localparam int PATTERN = 128;
  localparam int CLK_CHAINS = CHAINS - 1;

  `include "../block_bench.svh"

  // stream of each chain: 0011 repeated, a one at the chain's own offset, then random bits
  int longest;
  bit stream [CHAINS][];
  int errors = 0;

  function automatic bit pattern_bit(int chain, int index);
    if (index < 64) begin
      return index % 4 >= 2;
    end
    if (index < 96) begin
      return index - 64 == chain;
    end
    return 1'($urandom);
  endfunction

  // a chain of length L shows the bit shifted in at edge n after edge n + L - 1
  task automatic check_chain(int chain, int edge_index);
    int source;
    logic expected;
    source = edge_index - LENGTH[chain] + 1;
    if (source < 0) begin
      return;
    end
    expected = stream[chain][source] ^ INVERTS[chain];
    if (scan_out[chain] !== expected) begin
      errors++;
      if (errors <= 20) begin
        $display("chain %0d edge %0d: scan_out %b, expected %b (bit %0d)", chain, edge_index, scan_out[chain],
                 expected, source);
      end
    end
  endtask

  task automatic shift_clk_chains(int edges);
    logic held;
    held = scan_out[CHAINS - 1];
    for (int edge_index = 0; edge_index < edges; edge_index++) begin
      for (int chain = 0; chain < CLK_CHAINS; chain++) begin
        scan_in[chain] = stream[chain][edge_index];
      end
      #(HALF_PERIOD) clk = 1'b1;
      #(HALF_PERIOD) clk = 1'b0;
      for (int chain = 0; chain < CLK_CHAINS; chain++) begin
        check_chain(chain, edge_index);
      end
      if (scan_out[CHAINS - 1] !== held) begin
        errors++;
        $display("chain %0d moved on clk edge %0d", CHAINS - 1, edge_index);
        held = scan_out[CHAINS - 1];
      end
    end
  endtask

  task automatic shift_pclk_chain(int edges);
    logic [CLK_CHAINS-1:0] held;
    held = scan_out[CLK_CHAINS-1:0];
    for (int edge_index = 0; edge_index < edges; edge_index++) begin
      scan_in[CHAINS - 1] = stream[CHAINS - 1][edge_index];
      #(HALF_PERIOD) pclk = 1'b1;
      #(HALF_PERIOD) pclk = 1'b0;
      check_chain(CHAINS - 1, edge_index);
      if (scan_out[CLK_CHAINS-1:0] !== held) begin
        errors++;
        $display("chains 0 to %0d moved on pclk edge %0d", CLK_CHAINS - 1, edge_index);
        held = scan_out[CLK_CHAINS-1:0];
      end
    end
  endtask

  initial begin
    start_inputs(1'b1, 1'b1, 1'b0);

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (LENGTH[chain] < 1) begin
        $error("chain %0d is empty", chain);
      end
      if (LENGTH[chain] > longest) begin
        longest = LENGTH[chain];
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      stream[chain] = new[longest + PATTERN];
      for (int index = 0; index < longest + PATTERN; index++) begin
        stream[chain][index] = pattern_bit(chain, index);
      end
    end

    // each clock alone, so a flop on the wrong clock stops its chain
    #(HALF_PERIOD);
    shift_clk_chains(longest + PATTERN);
    shift_pclk_chain(LENGTH[CHAINS - 1] + PATTERN);

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d: %5d flops, %s, %0d bits checked", chain, LENGTH[chain],
               INVERTS[chain] ? "inverting" : "not inverting",
               chain < CLK_CHAINS ? longest + PATTERN - LENGTH[chain] + 1 : PATTERN + 1);
    end
    finish_bench(errors, "scan shift errors");
  end

endmodule
