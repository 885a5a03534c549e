module pwe_decap (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [19:0] label_base,

  input  logic in_valid,
  output logic in_ready,
  input  pwe_pkg::beat_t in_beat,

  // decapsulated frames
  output logic out_valid,
  input  logic out_ready,
  output pwe_pkg::beat_t out_beat,

  // frame headers for the reorder unit
  output logic head_valid,
  input  logic head_ready,
  output logic head_header_ok,
  output logic head_short,
  output logic head_short_word,
  output logic head_label_ok,
  output logic [5:0] head_length,
  output logic [3:0] head_nibble,
  output logic [15:0] head_number,
  output logic [9:0] head_pseudowire,

  // receive context port
  input  logic fetch_valid,
  input  logic [9:0] fetch_pseudowire,
  output logic [63:0] fetched_word,
  input  logic store_valid,
  input  logic [9:0] store_pseudowire,
  input  logic [63:0] store_word,

  // header verdicts
  input  logic header_verdict_valid,
  input  logic [1:0] header_verdict_reason,
  input  logic [5:0] header_verdict_length,
  output logic [2:0] header_verdict_count,

  output logic [pwe_pkg::EVENTS-1:0] events
);

  import pwe_pkg::*;

  localparam int BEAT_BITS = 256 + 6 + 3;
  localparam int FRAME_DEPTH = 6;

  // beats wait here until their header verdict is known
  logic beat_allowed;
  logic accept;
  logic [2:0] held;
  logic queue_valid;
  logic queue_take;
  logic [255:0] queue_data;
  logic [5:0] queue_bytes;
  logic queue_first;
  logic queue_last;
  logic queue_error;
  logic [5:0] in_bytes;

  assign in_ready = held != 3'(FRAME_DEPTH) && beat_allowed;
  assign accept = in_valid && in_ready;

  always_comb begin
    in_bytes = '0;
    for (int i = 0; i < 32; i++) begin
      if (in_beat.keep[i]) begin
        in_bytes = 6'(i + 1);
      end
    end
  end

  pwe_fifo #(
    .WIDTH(BEAT_BITS),
    .DEPTH(FRAME_DEPTH)
  ) u_frames (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(accept),
    .push_data({in_beat.data, in_bytes, in_beat.first, in_beat.last, in_beat.error}),
    .pop(queue_take),
    .pop_valid(queue_valid),
    .pop_data({queue_data, queue_bytes, queue_first, queue_last, queue_error}),
    .count(held)
  );

  pwe_decap_parser u_parser (
    .clk(clk),
    .rst_n(rst_n),
    .label_base(label_base),
    .beat_data(in_beat.data),
    .beat_keep(in_beat.keep),
    .beat_first(in_beat.first),
    .beat_last(in_beat.last),
    .beat_allowed(beat_allowed),
    .beat_accept(accept),
    .head_valid(head_valid),
    .head_ready(head_ready),
    .head_header_ok(head_header_ok),
    .head_short(head_short),
    .head_short_word(head_short_word),
    .head_label_ok(head_label_ok),
    .head_length(head_length),
    .head_nibble(head_nibble),
    .head_number(head_number),
    .head_pseudowire(head_pseudowire)
  );

  // Fetches and write-backs come on alternate cycles, so the macro port is never
  // contended.
  logic [63:0] captured [4];
  logic [1:0] read_macro;
  logic [1:0] select_macro;
  logic read_pending;
  logic [9:0] read_pseudowire;
  logic [9:0] select_pseudowire;

  for (genvar i = 0; i < 4; i++) begin : g_rx_context
    logic fetching;
    logic storing;
    logic [63:0] rdata;

    assign fetching = fetch_valid && fetch_pseudowire[9:8] == 2'(i);
    assign storing = store_valid && store_pseudowire[9:8] == 2'(i) && !fetching;

    pwe_sram_256x64 u_sram (
      .clk(clk),
      .ce(fetching || storing),
      .we(!fetching),
      .addr(fetching ? fetch_pseudowire[7:0] : store_pseudowire[7:0]),
      .wdata(store_word),
      .rdata(rdata)
    );

    always_ff @(posedge clk) begin
      if (read_pending && read_macro == 2'(i)) begin
        captured[i] <= rdata;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_macro <= fetch_pseudowire[9:8];
    read_pseudowire <= fetch_pseudowire;
    select_macro <= read_macro;
    select_pseudowire <= read_pseudowire;
  end

  // The write-back of the operation two ahead lands after this fetch has read the macro,
  // so the fetch compares with it.
  logic last_valid;
  logic [9:0] last_pseudowire;
  logic [63:0] last_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
    end else if (store_valid) begin
      last_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (store_valid) begin
      last_pseudowire <= store_pseudowire;
      last_word <= store_word;
    end
  end

  assign fetched_word = last_valid && last_pseudowire == select_pseudowire ? last_word : captured[select_macro];

  // header verdicts
  logic verdict_valid;
  logic verdict_drop;
  logic [5:0] verdict_length;
  logic verdict_take;

  pwe_fifo #(
    .WIDTH(7),
    .DEPTH(4)
  ) u_verdicts (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(header_verdict_valid),
    .push_data({header_verdict_reason != 2'd0, header_verdict_length}),
    .pop(verdict_take),
    .pop_valid(verdict_valid),
    .pop_data({verdict_drop, verdict_length}),
    .count(header_verdict_count)
  );

  always_comb begin
    events = '0;
    events[EV_DECAP_FRAME] = header_verdict_valid && header_verdict_reason == 2'd0;
    events[EV_DECAP_HEADER_DROP] = header_verdict_valid && header_verdict_reason == 2'd1;
    events[EV_DECAP_LABEL_DROP] = header_verdict_valid && header_verdict_reason == 2'd2;
    events[EV_DECAP_CW_DROP] = header_verdict_valid && header_verdict_reason == 2'd3;
  end

  // header strip
  pwe_header_rotator u_rotator (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(queue_valid),
    .in_ready(queue_take),
    .in_data(queue_data),
    .in_bytes(queue_bytes),
    .in_first(queue_first),
    .in_last(queue_last),
    .in_error(queue_error),
    .verdict_valid(verdict_valid),
    .verdict_drop(verdict_drop),
    .verdict_length(verdict_length),
    .verdict_take(verdict_take),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_beat(out_beat)
  );

endmodule
