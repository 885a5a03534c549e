module pwe_tx_header #(
  parameter int QUEUE_DEPTH = 3
) (
  input logic clk,
  input logic rst_n,
  input logic scan_en,

  // frame record from the context pipeline
  input logic record_valid,
  input logic record_drop,
  input logic [7:0] record_template,
  input logic [19:0] record_label,
  input logic [2:0] record_class,
  input logic [7:0] record_ttl,
  input logic record_control_word,
  input logic record_udp,
  input logic record_vlan,
  input logic [3:0] record_words,
  input logic [15:0] record_sequence,
  input logic [13:0] record_length,
  output logic record_taken,

  // template memories
  output logic [2:0] sram_ce,
  output logic sram_we,
  output logic [7:0] sram_addr,
  output logic [127:0] sram_wdata,
  input logic [127:0] sram_rdata [3],

  // table access
  input logic table_request,
  input logic table_write,
  input logic [9:0] table_index,
  input logic [127:0] table_wdata,
  output logic table_ack,
  output logic [127:0] table_rdata,

  // header of the next frame to send
  output logic head_valid,
  output logic head_drop,
  output logic head_second,
  output logic [7:0] head_shift,
  output logic [31:0] head_low_mask,
  output logic [431:0] head_image,
  output logic head_checksum_low,
  output logic head_checksum_high,
  output logic [15:0] head_checksum,
  output logic head_checksum_ready,
  input logic head_release
);

  localparam int RECORD_BITS = 77;
  localparam int IMAGE_BYTES = 54;

  // record queue
  logic [RECORD_BITS-1:0] queue_head;
  logic [RECORD_BITS-1:0] record;
  logic queue_valid;

  logic head_drop_in;
  logic [7:0] head_template;
  logic [19:0] head_label;
  logic [2:0] head_class;
  logic [7:0] head_ttl;
  logic head_control_word;
  logic head_udp;
  logic head_vlan;
  logic [3:0] head_words;
  logic [15:0] head_sequence;
  logic [13:0] head_length;

  assign record = {record_drop, record_template, record_label, record_class, record_ttl, record_control_word, record_udp, record_vlan, record_words, record_sequence, record_length};

  // the encap admits no more frames than the queue holds
  pwe_encap_fifo #(
    .DEPTH(QUEUE_DEPTH),
    .WIDTH(RECORD_BITS)
  ) u_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(record_valid),
    .push_data(record),
    .pop(record_taken),
    .head_valid(queue_valid),
    .head_data(queue_head)
  );

  assign {head_drop_in, head_template, head_label, head_class, head_ttl, head_control_word, head_udp, head_vlan, head_words, head_sequence, head_length} = queue_head;

  // template read slot
  logic table_started;
  logic table_answered;
  logic answer_read;
  logic table_pending;
  logic read_flight;
  logic flight_table;
  logic [1:0] flight_word;
  logic capture_valid;
  logic capture_table;
  logic [1:0] capture_word;
  logic capture_leave;
  logic read_free;
  logic table_go;
  logic frame_go;
  logic [2:0] read_done;
  logic image_free;
  logic image_load;

  assign table_pending = table_request & ~table_started;
  assign read_free = ~capture_valid & ~read_flight;
  assign table_go = table_pending & (table_write | read_free);
  assign frame_go = queue_valid & read_free & ~table_go;
  assign record_taken = frame_go;

  always_comb begin
    for (int w = 0; w < 3; w++) begin
      sram_ce[w] = (frame_go & ~head_drop_in) | (table_go & (table_index[1:0] == 2'(w)));
    end
  end

  assign sram_we = table_go & table_write;
  assign sram_addr = table_go ? table_index[9:2] : head_template;
  assign sram_wdata = table_wdata;

  // capture beside each macro
  logic [127:0] capture [3];

  for (genvar w = 0; w < 3; w++) begin : g_capture
    logic capture_clk;
    logic [127:0] held;

    pwe_clock_gate u_gate (
      .clk(clk),
      .enable(read_done[w]),
      .rst_n(rst_n),
      .test_enable(scan_en),
      .gclk(capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      held <= sram_rdata[w];
    end

    assign capture[w] = held;
  end

  // a read is issued only into an empty capture stage, so its data is never lost
  assign image_free = ~head_valid | head_release;
  assign capture_leave = capture_valid & (capture_table | image_free);
  assign image_load = capture_valid & ~capture_table & image_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_flight <= 1'b0;
      capture_valid <= 1'b0;
      read_done <= '0;
      table_started <= 1'b0;
      table_answered <= 1'b0;
      table_ack <= 1'b0;
      answer_read <= 1'b0;
    end else begin
      read_flight <= frame_go | (table_go & ~table_write);
      capture_valid <= read_flight | (capture_valid & ~capture_leave);
      read_done <= sram_ce & {3{~sram_we}};
      table_ack <= (table_go & table_write) | (capture_valid & capture_table);
      answer_read <= capture_valid & capture_table & (capture_word != 2'd3);
      table_answered <= table_ack;
      table_started <= (table_started & ~table_answered) | table_go;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_table <= 1'b0;
      flight_word <= '0;
      capture_table <= 1'b0;
      capture_word <= '0;
    end else begin
      flight_table <= table_go;
      flight_word <= table_index[1:0];
      if (read_flight) begin
        capture_table <= flight_table;
        capture_word <= flight_word;
      end
    end
  end

  // the capture registers hold through the answer cycle, because the next read lands two cycles later
  always_comb begin
    case (capture_word)
      2'd0: table_rdata = capture[0];
      2'd1: table_rdata = capture[1];
      default: table_rdata = capture[2];
    endcase
    if (!answer_read) begin
      table_rdata = '0;
    end
  end

  // per-frame values taken with the read
  logic [3:0] words_clamped;
  logic [3:0] length_words;
  logic [3:0] header_words;
  logic [15:0] total_length;
  logic [15:0] udp_length;
  logic [8:0] words_onehot;

  logic side_drop;
  logic [19:0] side_label;
  logic [2:0] side_class;
  logic [7:0] side_ttl;
  logic side_udp;
  logic side_vlan;
  logic [8:0] side_words;
  logic [15:0] side_sequence;
  logic [15:0] side_total;
  logic [15:0] side_udp_length;
  logic [5:0] side_cw_length;
  logic [2:0] side_shift;
  logic side_second;

  assign words_clamped = head_words[3] ? 4'd8 : head_words;
  assign length_words = words_clamped + 4'd1 + 4'(head_control_word) - 4'(head_vlan);
  assign header_words = words_clamped + 4'd4 + 4'(head_control_word);
  assign total_length = {2'b00, head_length} + {10'd0, length_words, 2'b00};
  assign udp_length = {2'b00, head_length} + {10'd0, length_words, 2'b00} - 16'd20;

  always_comb begin
    for (int m = 0; m < 9; m++) begin
      words_onehot[m] = words_clamped == 4'(m);
    end
  end

  logic side_clk;

  pwe_clock_gate u_side_gate (
    .clk(clk),
    .enable(frame_go),
    .rst_n(rst_n),
    .test_enable(scan_en),
    .gclk(side_clk)
  );

  always_ff @(posedge side_clk) begin
    side_drop <= head_drop_in;
    side_label <= head_label;
    side_class <= head_class;
    side_ttl <= head_ttl;
    side_udp <= head_udp;
    side_vlan <= head_vlan;
    side_words <= words_onehot;
    side_sequence <= head_sequence;
    side_total <= total_length;
    side_udp_length <= udp_length;
    side_cw_length <= (head_length < 14'd64) ? head_length[5:0] : 6'd0;
    side_shift <= header_words[2:0];
    side_second <= header_words[3];
  end

  // header image: template, then label and control word at byte L, with the UDP fields set
  logic [7:0] template_byte [48];
  logic [7:0] label_cw [8];
  logic [7:0] image_byte [IMAGE_BYTES];
  logic [431:0] image;
  logic [31:0] low_mask;
  logic [7:0] shift_onehot;

  always_comb begin
    for (int p = 0; p < 48; p++) begin
      template_byte[p] = capture[p/16][8*(p%16)+:8];
    end
  end

  assign label_cw[0] = side_label[19:12];
  assign label_cw[1] = side_label[11:4];
  assign label_cw[2] = {side_label[3:0], side_class, 1'b1};
  assign label_cw[3] = side_ttl;
  assign label_cw[4] = 8'h00;
  assign label_cw[5] = {2'b00, side_cw_length};
  assign label_cw[6] = side_sequence[15:8];
  assign label_cw[7] = side_sequence[7:0];

  // UDP-kind fields by offset from the IPv4 header, with a flag in bit 8
  function automatic logic [8:0] udp_patch(input int offset, input logic [15:0] total, input logic [15:0] udp_total);
    case (offset)
      2: return {1'b1, total[15:8]};
      3: return {1'b1, total[7:0]};
      10, 11, 26, 27: return 9'h100;
      22: return 9'h119;
      23: return 9'h1eb;
      24: return {1'b1, udp_total[15:8]};
      25: return {1'b1, udp_total[7:0]};
      default: return 9'h000;
    endcase
  endfunction

  logic [8:0] patch;

  always_comb begin
    for (int p = 0; p < IMAGE_BYTES; p++) begin
      image_byte[p] = (p < 48) ? template_byte[p % 48] : 8'h00;
      for (int v = 0; v < 2; v++) begin
        patch = udp_patch(p - 14 - 4 * v, side_total, side_udp_length);
        if (patch[8] && side_udp && side_vlan == v[0]) begin
          image_byte[p] = patch[7:0];
        end
      end
      if (p >= 14 && (p - 14) / 4 <= 8) begin
        if (side_words[(p - 14) / 4]) begin
          image_byte[p] = label_cw[(p - 14) % 4];
        end
      end
      if (p >= 18 && (p - 18) / 4 <= 8) begin
        if (side_words[(p - 18) / 4]) begin
          image_byte[p] = label_cw[(p - 14) % 4 + 4];
        end
      end
    end
  end

  always_comb begin
    for (int p = 0; p < IMAGE_BYTES; p++) begin
      image[8*p+:8] = image_byte[p];
    end
  end

  // lanes below the shift 2 + 4 * side_shift carry header or the previous beat
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      low_mask[i] = {1'b0, side_shift} >= 4'((i + 2) / 4);
    end
    for (int j = 0; j < 8; j++) begin
      shift_onehot[j] = side_shift == 3'(j);
    end
  end

  // checksum over the template's IPv4 words with the total length set and the checksum zero
  logic [15:0] checksum_words [9];
  logic [7:0] ip_byte [20];

  always_comb begin
    for (int b = 0; b < 20; b++) begin
      ip_byte[b] = side_vlan ? template_byte[18 + b] : template_byte[14 + b];
    end
    checksum_words[0] = {ip_byte[0], ip_byte[1]};
    checksum_words[1] = side_total;
    checksum_words[2] = {ip_byte[4], ip_byte[5]};
    checksum_words[3] = {ip_byte[6], ip_byte[7]};
    checksum_words[4] = {ip_byte[8], ip_byte[9]};
    checksum_words[5] = {ip_byte[12], ip_byte[13]};
    checksum_words[6] = {ip_byte[14], ip_byte[15]};
    checksum_words[7] = {ip_byte[16], ip_byte[17]};
    checksum_words[8] = {ip_byte[18], ip_byte[19]};
  end

  pwe_ipv4_checksum u_checksum (
    .clk(clk),
    .load(image_load),
    .words(checksum_words),
    .checksum(head_checksum)
  );

  // header register
  logic image_clk;
  logic just_loaded;

  pwe_clock_gate u_image_gate (
    .clk(clk),
    .enable(image_load),
    .rst_n(rst_n),
    .test_enable(scan_en),
    .gclk(image_clk)
  );

  always_ff @(posedge image_clk) begin
    head_drop <= side_drop;
    head_second <= side_second;
    head_shift <= shift_onehot;
    head_low_mask <= low_mask;
    head_image <= image;
    head_checksum_low <= side_udp & ~side_vlan & (|side_words[8:3]);
    head_checksum_high <= side_udp & side_vlan & (|side_words[8:4]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      just_loaded <= 1'b0;
    end else begin
      head_valid <= (head_valid & ~head_release) | image_load;
      just_loaded <= image_load;
    end
  end

  assign head_checksum_ready = head_valid & ~just_loaded;

endmodule
