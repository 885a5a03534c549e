module pwe_chunk_links (
  input  logic clk,
  input  logic rst_n,

  // writes, two a cycle at most
  input  logic write_first_valid,
  input  logic [7:0] write_first_chunk,
  input  logic [26:0] write_first_link,
  input  logic write_second_valid,
  input  logic [7:0] write_second_chunk,
  input  logic [26:0] write_second_link,
  output logic write_ready,

  // reads, answered two cycles later
  input  logic read_valid,
  input  logic [7:0] read_chunk,
  output logic [26:0] read_link,

  output logic sram_ce,
  output logic sram_we,
  output logic [7:0] sram_addr,
  output logic [31:0] sram_wdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] sram_rdata
  /* verilator lint_on UNUSEDSIGNAL */
);

  localparam int DEPTH = 4;

  logic [DEPTH-1:0] queue_valid;
  logic [7:0] queue_chunk [DEPTH];
  logic [26:0] queue_link [DEPTH];
  logic drain;

  assign write_ready = !queue_valid[DEPTH-2];
  assign drain = queue_valid[0] && !read_valid;

  // port
  assign sram_ce = read_valid || queue_valid[0];
  assign sram_we = !read_valid;
  assign sram_addr = read_valid ? read_chunk : queue_chunk[0];
  assign sram_wdata = {5'd0, queue_link[0]};

  // write queue, oldest first
  logic [DEPTH-1:0] shifted_valid;
  logic [7:0] shifted_chunk [DEPTH];
  logic [26:0] shifted_link [DEPTH];
  logic [DEPTH-1:0] first_slot;
  logic [DEPTH-1:0] second_slot;
  logic [DEPTH-1:0] next_valid;
  logic [7:0] next_chunk [DEPTH];
  logic [26:0] next_link [DEPTH];

  always_comb begin
    for (int i = 0; i < DEPTH - 1; i++) begin
      shifted_valid[i] = drain ? queue_valid[i+1] : queue_valid[i];
      shifted_chunk[i] = drain ? queue_chunk[i+1] : queue_chunk[i];
      shifted_link[i] = drain ? queue_link[i+1] : queue_link[i];
    end
    shifted_valid[DEPTH-1] = drain ? 1'b0 : queue_valid[DEPTH-1];
    shifted_chunk[DEPTH-1] = queue_chunk[DEPTH-1];
    shifted_link[DEPTH-1] = queue_link[DEPTH-1];
  end

  // free entries for two writes
  assign first_slot = ~shifted_valid & {shifted_valid[DEPTH-2:0], 1'b1};
  assign second_slot = write_first_valid ? {first_slot[DEPTH-2:0], 1'b0} : first_slot;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      next_valid[i] = shifted_valid[i];
      next_chunk[i] = shifted_chunk[i];
      next_link[i] = shifted_link[i];
      if (write_first_valid && first_slot[i]) begin
        next_valid[i] = 1'b1;
        next_chunk[i] = write_first_chunk;
        next_link[i] = write_first_link;
      end
      if (write_second_valid && second_slot[i]) begin
        next_valid[i] = 1'b1;
        next_chunk[i] = write_second_chunk;
        next_link[i] = write_second_link;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
    end else begin
      queue_valid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    queue_chunk <= next_chunk;
    queue_link <= next_link;
  end

  // A read of a link still queued takes the newest queued copy.
  logic bypass_hit;
  logic [26:0] bypass_link;
  logic read_pending;
  logic bypass_pending;
  logic [26:0] bypass_data;
  logic [26:0] captured;

  always_comb begin
    bypass_hit = 1'b0;
    bypass_link = queue_link[0];
    for (int i = 0; i < DEPTH; i++) begin
      if (queue_valid[i] && queue_chunk[i] == read_chunk) begin
        bypass_hit = 1'b1;
        bypass_link = queue_link[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      bypass_pending <= bypass_hit;
      bypass_data <= bypass_link;
    end
    if (read_pending) begin
      captured <= bypass_pending ? bypass_data : sram_rdata[26:0];
    end
  end

  assign read_link = captured;

endmodule
