// Bound into pwe_chunk_links, whose inputs are left free. Any one chunk stands for all of them.
module chunk_links_bypass (
  input logic clk,
  input logic rst_n,
  input logic write_first_valid,
  input logic [7:0] write_first_chunk,
  input logic write_second_valid,
  input logic [7:0] write_second_chunk,
  input logic read_valid,
  input logic [7:0] read_chunk,
  input logic [26:0] read_link,
  input logic [31:0] sram_rdata,
  input logic [3:0] queue_valid
);

  // reset in the first cycle only
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // the watched chunk starts at any value and keeps it
  logic [7:0] watched;

  always_ff @(posedge clk) begin
    watched <= watched;
  end

  // cycles since the last write of the watched chunk and since the last read, both saturating
  logic [3:0] write_age = 4'd15;
  logic [1:0] read_gap = 2'd3;
  logic watched_write;

  assign watched_write = (write_first_valid && write_first_chunk == watched) || (write_second_valid && write_second_chunk == watched);

  always_ff @(posedge clk) begin
    if (watched_write) begin
      write_age <= 4'd1;
    end else if (write_age != 4'd15) begin
      write_age <= write_age + 4'd1;
    end
    if (read_valid) begin
      read_gap <= 2'd1;
    end else if (read_gap != 2'd3) begin
      read_gap <= read_gap + 2'd1;
    end
  end

  // The reader reads a link at most every third cycle, and a chunk's link at least SPACING
  // cycles after the writer last wrote it.
  always_comb begin
    assume (rst_n == started);
    if (read_valid) begin
      assume (read_gap == 2'd3);
    end
    if (read_valid && read_chunk == watched) begin
      assume (write_age >= 4'(`SPACING));
    end
  end

  // a read of the watched chunk returns the macro's word, never a queued one
  logic [1:0] watched_read = 2'b00;
  logic [26:0] macro_word;

  always_ff @(posedge clk) begin
    watched_read <= {watched_read[0], started && read_valid && read_chunk == watched};
    macro_word <= sram_rdata[26:0];
  end

  // The write queue fills from entry 0 without gaps. Only the first cycle, in reset, may start
  // with other entries.
  always_comb begin
    if (watched_read[1]) begin
      assert (read_link == macro_word);
    end
    if (rst_n) begin
      assert (queue_valid == 4'b0000 || queue_valid == 4'b0001 || queue_valid == 4'b0011 || queue_valid == 4'b0111 || queue_valid == 4'b1111);
    end
  end

endmodule

bind pwe_chunk_links chunk_links_bypass u_bypass (.*);
