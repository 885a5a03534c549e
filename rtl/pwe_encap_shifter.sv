module pwe_encap_shifter (
  input logic clk,
  input logic rst_n,
  input logic scan_en,

  // frame bytes from the buffer: data, keep, last, error
  input logic fifo_valid,
  input logic [289:0] fifo_data,
  output logic fifo_pop,

  // header of the next frame
  input logic head_valid,
  input logic head_drop,
  input logic head_second,
  input logic [7:0] head_shift,
  input logic [31:0] head_low_mask,
  input logic [431:0] head_image,
  input logic head_checksum_low,
  input logic head_checksum_high,
  input logic [15:0] head_checksum,
  input logic head_checksum_ready,
  output logic head_release,

  // output beats
  output logic out_valid,
  input logic out_ready,
  output pwe_pkg::beat_t out_beat,

  output logic frame_sent
);

  typedef enum logic [1:0] {
    START,
    SECOND,
    BODY,
    FLUSH
  } phase_t;

  logic [255:0] fifo_bytes;
  logic [31:0] fifo_keep;
  logic fifo_last;
  logic fifo_error;

  assign {fifo_bytes, fifo_keep, fifo_last, fifo_error} = fifo_data;

  // rotator state
  logic rotating;
  logic rotate_drop;
  logic [7:0] rotate_shift;
  logic head_taken;
  logic start_pop;
  logic discard;
  logic [7:0] shift;

  // rotated beat and the one before it
  logic current_valid;
  logic [255:0] current_bytes;
  logic [31:0] current_keep;
  logic current_last;
  logic current_error;
  logic [255:0] previous_bytes;
  logic [31:0] previous_keep;
  logic previous_error;

  logic current_consume;
  logic current_space;
  logic current_load;

  assign current_space = ~current_valid | current_consume;
  assign start_pop = fifo_valid & ~rotating & head_valid & ~head_taken & (head_drop | current_space);
  assign fifo_pop = start_pop | (fifo_valid & rotating & (rotate_drop | current_space));
  assign discard = rotating ? rotate_drop : head_drop;
  assign current_load = fifo_pop & ~discard;
  assign shift = rotating ? rotate_shift : head_shift;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rotating <= 1'b0;
      head_taken <= 1'b0;
    end else begin
      if (fifo_pop) begin
        rotating <= ~fifo_last;
      end
      head_taken <= (head_taken | start_pop) & ~head_release;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rotate_drop <= 1'b0;
      rotate_shift <= '0;
    end else if (start_pop) begin
      rotate_drop <= head_drop;
      rotate_shift <= head_shift;
    end
  end

  // rotate left by 2 + 4j lanes
  logic [255:0] bytes_by_two;
  logic [31:0] keep_by_two;
  logic [255:0] rotated_bytes;
  logic [31:0] rotated_keep;

  assign bytes_by_two = {fifo_bytes[239:0], fifo_bytes[255:240]};
  assign keep_by_two = {fifo_keep[29:0], fifo_keep[31:30]};

  always_comb begin
    rotated_bytes = '0;
    rotated_keep = '0;
    for (int j = 0; j < 8; j++) begin
      rotated_bytes = rotated_bytes | ({256{shift[j]}} & ((bytes_by_two << (32 * j)) | (bytes_by_two >> (256 - 32 * j))));
      rotated_keep = rotated_keep | ({32{shift[j]}} & ((keep_by_two << (4 * j)) | (keep_by_two >> (32 - 4 * j))));
    end
  end

  logic current_clk;

  pwe_clock_gate u_current_gate (
    .clk(clk),
    .enable(current_load),
    .rst_n(rst_n),
    .test_enable(scan_en),
    .gclk(current_clk)
  );

  always_ff @(posedge current_clk) begin
    current_bytes <= rotated_bytes;
    current_keep <= rotated_keep;
    current_last <= fifo_last;
    current_error <= fifo_error;
  end

  logic previous_clk;

  pwe_clock_gate u_previous_gate (
    .clk(clk),
    .enable(current_consume),
    .rst_n(rst_n),
    .test_enable(scan_en),
    .gclk(previous_clk)
  );

  always_ff @(posedge previous_clk) begin
    previous_bytes <= current_bytes;
    previous_keep <= current_keep;
    previous_error <= current_error;
  end

  // assembler
  phase_t phase;
  logic [31:0] frame_mask;
  logic output_free;
  logic emit_header;
  logic emit_first;
  logic emit_second;
  logic emit_body;
  logic emit_flush;
  logic emit;
  logic [31:0] mask;
  logic spill;
  logic beat_last;
  logic header_ready;

  assign output_free = ~out_valid | out_ready;
  assign header_ready = head_valid & ~head_drop & head_checksum_ready;
  assign emit_header = (phase == START) & header_ready & head_second & output_free;
  assign emit_first = (phase == START) & header_ready & ~head_second & current_valid & output_free;
  assign emit_second = (phase == SECOND) & current_valid & output_free;
  assign emit_body = (phase == BODY) & current_valid & output_free;
  assign emit_flush = (phase == FLUSH) & output_free;
  assign emit = emit_header | emit_first | emit_second | emit_body | emit_flush;

  assign current_consume = emit_first | emit_second | emit_body;
  assign head_release = emit_first | emit_second | (start_pop & head_drop);
  assign mask = (phase == BODY) ? frame_mask : head_low_mask;

  // bytes of the last beat that wrap below the shift need one more beat
  assign spill = |(current_keep & mask);
  assign beat_last = (current_consume & current_last & ~spill) | emit_flush;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= START;
      current_valid <= 1'b0;
    end else begin
      current_valid <= current_load | (current_valid & ~current_consume);
      if (emit_header) begin
        phase <= SECOND;
      end else if (current_consume & current_last) begin
        phase <= spill ? FLUSH : START;
      end else if (current_consume) begin
        phase <= BODY;
      end else if (emit_flush) begin
        phase <= START;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (emit_first | emit_second) begin
      frame_mask <= head_low_mask;
    end
  end

  // lane selects: header, previous beat or current beat
  logic [31:0] take_header;
  logic [31:0] take_previous;
  logic [255:0] header_bytes;
  logic [255:0] beat_bytes;
  logic [31:0] beat_keep;

  always_comb begin
    take_header = '0;
    take_previous = '0;
    if (emit_header) begin
      take_header = '1;
    end else if (phase == START || phase == SECOND) begin
      take_header = head_low_mask;
    end else begin
      take_previous = frame_mask;
    end
  end

  always_comb begin
    header_bytes = head_image[255:0];
    if (phase == SECOND) begin
      header_bytes = {80'd0, head_image[431:256]};
    end
    if (phase == START && head_checksum_low) begin
      header_bytes[207:192] = {head_checksum[7:0], head_checksum[15:8]};
    end
    if (phase == START && head_checksum_high) begin
      header_bytes[239:224] = {head_checksum[7:0], head_checksum[15:8]};
    end
  end

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      if (take_header[i]) begin
        beat_bytes[8*i+:8] = header_bytes[8*i+:8];
        beat_keep[i] = 1'b1;
      end else if (take_previous[i]) begin
        beat_bytes[8*i+:8] = previous_bytes[8*i+:8];
        beat_keep[i] = previous_keep[i];
      end else begin
        beat_bytes[8*i+:8] = current_bytes[8*i+:8];
        beat_keep[i] = current_keep[i] & ~emit_flush;
      end
    end
  end

  // output register
  logic out_clk;

  pwe_clock_gate u_out_gate (
    .clk(clk),
    .enable(emit),
    .rst_n(rst_n),
    .test_enable(scan_en),
    .gclk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_beat.data <= beat_bytes;
    out_beat.keep <= beat_keep;
  end

  always_ff @(posedge out_clk) begin
    if (!rst_n) begin
      out_beat.first <= 1'b0;
      out_beat.last <= 1'b0;
      out_beat.error <= 1'b0;
    end else begin
      out_beat.first <= emit_header | emit_first;
      out_beat.last <= beat_last;
      out_beat.error <= beat_last & (emit_flush ? previous_error : current_error);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      frame_sent <= 1'b0;
    end else begin
      out_valid <= emit | (out_valid & ~out_ready);
      frame_sent <= emit & beat_last;
    end
  end

endmodule
