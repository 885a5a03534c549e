module pwe_reorder_buffer (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic write_valid,
  input  logic [7:0] write_chunk,
  input  logic [2:0] write_word,
  input  logic [255:0] write_data,
  output logic write_ready,
  output logic [7:0] write_pending,
  output logic [7:0] write_drained,

  input  logic read_valid,
  input  logic [7:0] read_chunk,
  input  logic [2:0] read_word,
  output logic read_data_valid,
  output logic [255:0] read_data
);

  // read request register
  logic request_valid;
  logic [2:0] request_bank;
  logic [7:0] request_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_bank <= read_chunk[2:0] + read_word;
    request_address <= read_chunk;
  end

  // write stage register
  logic stage_valid;
  logic [2:0] stage_bank;
  logic [7:0] stage_address;
  logic [255:0] stage_data;
  logic stage_taken;
  logic stage_load;
  logic stage_clock;

  assign write_ready = !stage_valid || stage_taken;
  assign stage_load = write_valid && write_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else if (write_ready) begin
      stage_valid <= write_valid;
    end
  end

  pwe_clock_gate u_stage_gate (
    .clk(clk),
    .enable(stage_load),
    .rst_n(rst_n),
    .test_enable(scan_en),
    .gclk(stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    stage_bank <= write_chunk[2:0] + write_word;
    stage_address <= write_chunk;
    stage_data <= write_data;
  end

  // A read always takes its bank. Every write passes through the bank's one-word buffer
  // and reaches the macro in the next cycle without a read.
  logic [7:0] bank_read;
  logic [7:0] stage_hit;
  logic [7:0] buffer_valid;
  logic [7:0] buffer_load;
  logic [7:0] buffer_drain;
  logic [7:0] capture_enable;
  logic [7:0] output_select;
  logic [255:0] capture_data [8];

  assign stage_taken = stage_valid && buffer_load[stage_bank];

  // The writer counts a frame as written once these buffers have drained, so a read
  // never meets a word still waiting here.
  assign write_pending = buffer_valid;
  assign write_drained = buffer_drain;

  for (genvar k = 0; k < 8; k++) begin : g_bank
    logic macro_enable;
    logic macro_write;
    logic [7:0] macro_address;
    logic [255:0] macro_wdata;
    logic [127:0] rdata_lo;
    logic [127:0] rdata_hi;
    logic buffer_clock;
    logic capture_lo_clock;
    logic capture_hi_clock;
    logic [127:0] capture_lo;
    logic [127:0] capture_hi;
    logic [7:0] buffer_address;
    logic [255:0] buffer_data;

    assign bank_read[k] = request_valid && request_bank == 3'(k);
    assign stage_hit[k] = stage_valid && stage_bank == 3'(k);
    assign buffer_drain[k] = buffer_valid[k] && !bank_read[k];
    assign buffer_load[k] = stage_hit[k] && (!buffer_valid[k] || buffer_drain[k]);

    assign macro_enable = bank_read[k] || buffer_valid[k];
    assign macro_write = !bank_read[k];
    assign macro_address = bank_read[k] ? request_address : buffer_address;
    assign macro_wdata = buffer_data;

    pwe_sram_256x128 u_sram_lo (
      .clk(clk),
      .ce(macro_enable),
      .we(macro_write),
      .addr(macro_address),
      .wdata(macro_wdata[127:0]),
      .rdata(rdata_lo)
    );

    pwe_sram_256x128 u_sram_hi (
      .clk(clk),
      .ce(macro_enable),
      .we(macro_write),
      .addr(macro_address),
      .wdata(macro_wdata[255:128]),
      .rdata(rdata_hi)
    );

    // one-word write buffer
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        buffer_valid[k] <= 1'b0;
      end else if (buffer_load[k]) begin
        buffer_valid[k] <= 1'b1;
      end else if (buffer_drain[k]) begin
        buffer_valid[k] <= 1'b0;
      end
    end

    pwe_clock_gate u_buffer_gate (
      .clk(clk),
      .enable(buffer_load[k]),
      .rst_n(rst_n),
      .test_enable(scan_en),
      .gclk(buffer_clock)
    );

    always_ff @(posedge buffer_clock) begin
      buffer_address <= stage_address;
      buffer_data <= stage_data;
    end

    // capture beside each macro
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        capture_enable[k] <= 1'b0;
        output_select[k] <= 1'b0;
      end else begin
        capture_enable[k] <= bank_read[k];
        output_select[k] <= capture_enable[k];
      end
    end

    pwe_clock_gate u_capture_lo_gate (
      .clk(clk),
      .enable(capture_enable[k]),
      .rst_n(rst_n),
      .test_enable(scan_en),
      .gclk(capture_lo_clock)
    );

    pwe_clock_gate u_capture_hi_gate (
      .clk(clk),
      .enable(capture_enable[k]),
      .rst_n(rst_n),
      .test_enable(scan_en),
      .gclk(capture_hi_clock)
    );

    always_ff @(posedge capture_lo_clock) begin
      capture_lo <= rdata_lo;
    end

    always_ff @(posedge capture_hi_clock) begin
      capture_hi <= rdata_hi;
    end

    assign capture_data[k] = {capture_hi, capture_lo} & {256{output_select[k]}};
  end

  // bank mux into the output register
  logic output_enable;
  logic output_clock;
  logic [255:0] bank_data;

  // its own flop, because the selects fan out to the whole bank mux
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_enable <= 1'b0;
    end else begin
      output_enable <= |capture_enable;
    end
  end

  always_comb begin
    bank_data = '0;
    for (int k = 0; k < 8; k++) begin
      bank_data = bank_data | capture_data[k];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_data_valid <= 1'b0;
    end else begin
      read_data_valid <= output_enable;
    end
  end

  pwe_clock_gate u_output_gate (
    .clk(clk),
    .enable(output_enable),
    .rst_n(rst_n),
    .test_enable(scan_en),
    .gclk(output_clock)
  );

  always_ff @(posedge output_clock) begin
    read_data <= bank_data;
  end

endmodule
