module pwe_decap_parser (
  input  logic clk,
  input  logic rst_n,
  input  logic [19:0] label_base,

  // beat on offer and its handshake
  input  logic [255:0] beat_data,
  input  logic [31:0] beat_keep,
  input  logic beat_first,
  input  logic beat_last,
  output logic beat_allowed,
  input  logic beat_accept,

  // one header a frame
  output logic head_valid,
  input  logic head_ready,
  output logic head_header_ok,
  output logic head_short,
  output logic head_short_word,
  output logic head_label_ok,
  output logic [5:0] head_length,
  output logic [3:0] head_nibble,
  output logic [15:0] head_number,
  output logic [9:0] head_pseudowire
);

  // bytes in a beat
  function automatic logic [5:0] bytes_of(input logic [31:0] keep);
    bytes_of = '0;
    for (int i = 0; i < 32; i++) begin
      if (keep[i]) begin
        bytes_of = 6'(i + 1);
      end
    end
  endfunction

  // beat index
  logic [1:0] index;
  logic [1:0] beat_index;

  assign beat_index = beat_first ? 2'd0 : index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index <= '0;
    end else if (beat_accept) begin
      index <= beat_last ? 2'd0 : (beat_index == 2'd3 ? 2'd3 : beat_index + 2'd1);
    end
  end

  // bytes 12 to 31 of the first beat
  logic [159:0] front;

  always_ff @(posedge clk) begin
    if (beat_accept && beat_first) begin
      front <= beat_data[255:96];
    end
  end

  // A header is parsed with the second beat, or with the first when it is the only one.
  logic trigger;
  logic header_beat;
  logic single;
  logic [7:0] window [12:63];

  assign single = beat_first && beat_last;
  assign header_beat = single || (!beat_first && index == 2'd1);
  assign trigger = beat_accept && header_beat;

  always_comb begin
    for (int i = 12; i < 32; i++) begin
      window[i] = single ? beat_data[8*i +: 8] : front[8*(i-12) +: 8];
    end
    for (int i = 32; i < 64; i++) begin
      window[i] = single ? 8'd0 : beat_data[8*(i-32) +: 8];
    end
  end

  // outer header
  logic vlan;
  logic [15:0] ethertype;
  logic mpls;
  logic ipv4;
  logic udp_plain;
  logic udp_vlan;
  logic [3:0] path;

  assign vlan = {window[12], window[13]} == 16'h8100;
  assign ethertype = vlan ? {window[16], window[17]} : {window[12], window[13]};
  assign mpls = ethertype == 16'h8847;
  assign ipv4 = ethertype == 16'h0800;

  // IPv4 without options or fragments, UDP to port 6635
  assign udp_plain = window[14] == 8'h45 && window[20][5:0] == 6'd0 && window[21] == 8'd0 && window[23] == 8'd17 && {window[36], window[37]} == 16'd6635;
  assign udp_vlan = window[18] == 8'h45 && window[24][5:0] == 6'd0 && window[25] == 8'd0 && window[27] == 8'd17 && {window[40], window[41]} == 16'd6635;

  // label stack at byte 14, 18, 42 or 46
  assign path[0] = mpls && !vlan;
  assign path[1] = mpls && vlan;
  assign path[2] = ipv4 && !vlan && udp_plain;
  assign path[3] = ipv4 && vlan && udp_vlan;

  localparam int STACK [4] = '{14, 18, 42, 46};

  logic [2:0] bottom [4];
  logic [19:0] label_at [4][3];
  logic [3:0] nibble_at [4][3];
  logic [15:0] number_at [4][3];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int b = 0; b < 3; b++) begin
        int at;
        at = STACK[p] + 4 * b;
        label_at[p][b] = {window[at], window[at+1], window[at+2][7:4]};
        nibble_at[p][b] = window[at+4][7:4];
        number_at[p][b] = {window[at+6], window[at+7]};
      end
      bottom[p][0] = window[STACK[p]+2][0];
      bottom[p][1] = !window[STACK[p]+2][0] && window[STACK[p]+6][0];
      bottom[p][2] = !window[STACK[p]+2][0] && !window[STACK[p]+6][0] && window[STACK[p]+10][0];
    end
  end

  logic found;
  logic [19:0] label;
  logic [5:0] length;
  logic [3:0] nibble;
  logic [15:0] number;

  always_comb begin
    found = 1'b0;
    label = '0;
    length = '0;
    nibble = '0;
    number = '0;
    for (int p = 0; p < 4; p++) begin
      for (int b = 0; b < 3; b++) begin
        if (path[p] && bottom[p][b]) begin
          found = 1'b1;
          label = label | label_at[p][b];
          length = length | 6'(STACK[p] + 4 * b + 4);
          nibble = nibble | nibble_at[p][b];
          number = number | number_at[p][b];
        end
      end
    end
  end

  // frame length known so far
  logic ended;
  logic [6:0] known_bytes;

  assign ended = beat_last;
  assign known_bytes = (single ? 7'd0 : 7'd32) + 7'(bytes_of(beat_keep));

  // first stage register
  logic parsed_valid;
  logic parsed_ok;
  logic [19:0] parsed_label;
  logic [5:0] parsed_length;
  logic [3:0] parsed_nibble;
  logic [15:0] parsed_number;
  logic parsed_ended;
  logic [6:0] parsed_bytes;
  logic resolved;
  logic push;

  // Lengths still open after the second beat are settled by the third.
  logic third;
  logic [6:0] third_bytes;
  logic short;
  logic short_word;
  logic [6:0] plain_need;
  logic [6:0] word_need;

  assign third = beat_accept && !beat_first && index == 2'd2;
  assign third_bytes = beat_last ? 7'd64 + 7'(bytes_of(beat_keep)) : 7'd127;
  assign plain_need = 7'(parsed_length) + 7'd14;
  assign word_need = 7'(parsed_length) + 7'd18;

  always_comb begin
    resolved = 1'b1;
    short = 1'b0;
    short_word = 1'b0;
    if (parsed_ended) begin
      short = parsed_bytes < plain_need;
      short_word = parsed_bytes < word_need;
    end else if (word_need > 7'd64) begin
      resolved = 1'b0;
    end
  end

  assign push = parsed_valid && resolved && head_ready;
  assign beat_allowed = !header_beat || !parsed_valid || push;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parsed_valid <= 1'b0;
    end else if (trigger) begin
      parsed_valid <= 1'b1;
    end else if (push) begin
      parsed_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (trigger) begin
      parsed_ok <= found;
      parsed_label <= label;
      parsed_length <= length;
      parsed_nibble <= nibble;
      parsed_number <= number;
      parsed_ended <= ended;
      parsed_bytes <= known_bytes;
    end else if (third && parsed_valid) begin
      parsed_ended <= 1'b1;
      parsed_bytes <= third_bytes;
    end
  end

  // pseudowire from the bottom label
  logic [19:0] difference;

  assign difference = parsed_label - label_base;

  assign head_valid = parsed_valid && resolved;
  assign head_header_ok = parsed_ok;
  assign head_short = short;
  assign head_short_word = short_word;
  assign head_label_ok = difference[19:10] == 10'd0;
  assign head_length = parsed_length;
  assign head_nibble = parsed_nibble;
  assign head_number = parsed_number;
  assign head_pseudowire = difference[9:0];

endmodule
