module pwe_encap
  import pwe_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic scan_en,

  // frames from the traffic manager
  input logic in_valid,
  output logic in_ready,
  input beat_t in_beat,
  input logic [9:0] in_pseudowire,
  input logic [13:0] in_length,

  // encapsulated frames to the network
  output logic out_valid,
  input logic out_ready,
  output beat_t out_beat,

  // table access
  input tbl_req_t tbl_req,
  output logic tbl_ack,
  output logic [127:0] tbl_rdata,

  output logic [EVENTS-1:0] events
);

  localparam int FRAMES_WAITING = 3;
  localparam int BUFFER_BEATS = 5;

  // input
  logic accept;
  logic error_drop;
  logic frame_op;
  logic push;
  logic op_valid;
  logic table_take;
  logic table_take_next;
  logic context_started;
  logic context_answered;
  logic context_pending;
  logic [2:0] frames;
  logic [2:0] frames_next;
  logic [2:0] buffered;
  logic [2:0] buffered_next;
  logic fifo_valid;
  logic [289:0] fifo_data;
  logic fifo_pop;
  logic record_taken;
  logic context_ack;

  // a one-beat frame is still whole here, so an errored one is dropped; longer ones leave marked
  assign accept = in_valid & in_ready;
  assign error_drop = accept & in_beat.first & in_beat.last & in_beat.error;
  assign frame_op = accept & in_beat.first & ~error_drop;
  assign push = accept & ~error_drop;
  assign op_valid = frame_op | table_take;

  // an APB context operation takes a cycle in which no beat is accepted
  assign context_pending = tbl_req.valid & (tbl_req.table_id == TBL_TX_CONTEXT) & ~context_started;
  assign table_take_next = context_pending & ~op_valid & ~table_take;
  assign frames_next = frames + 3'(frame_op) - 3'(record_taken);
  assign buffered_next = buffered + 3'(push) - 3'(fifo_pop);

  // operations enter the context pipeline at most every other cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
      table_take <= 1'b0;
      context_started <= 1'b0;
      context_answered <= 1'b0;
      frames <= '0;
      buffered <= '0;
    end else begin
      in_ready <= ~op_valid & ~table_take_next & (buffered_next < 3'(BUFFER_BEATS)) & (frames_next < 3'(FRAMES_WAITING));
      table_take <= table_take_next;
      context_answered <= context_ack;
      context_started <= (context_started & ~context_answered) | table_take;
      frames <= frames_next;
      buffered <= buffered_next;
    end
  end

  // frame buffer
  pwe_encap_fifo #(
    .DEPTH(BUFFER_BEATS),
    .WIDTH(290)
  ) u_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(push),
    .push_data({in_beat.data, in_beat.keep, in_beat.last, in_beat.error}),
    .pop(fifo_pop),
    .head_valid(fifo_valid),
    .head_data(fifo_data)
  );

  // transmit contexts
  logic [3:0] context_ce;
  logic context_we;
  logic [7:0] context_addr;
  logic [63:0] context_wdata;
  logic [63:0] context_rdata [4];

  for (genvar m = 0; m < 4; m++) begin : g_tx_context
    pwe_sram_256x64 u_sram (
      .clk(clk),
      .ce(context_ce[m]),
      .we(context_we),
      .addr(context_addr),
      .wdata(context_wdata),
      .rdata(context_rdata[m])
    );
  end

  logic record_valid;
  logic record_drop;
  logic [7:0] record_template;
  logic [19:0] record_label;
  logic [2:0] record_class;
  logic [7:0] record_ttl;
  logic record_control_word;
  logic record_udp;
  logic record_vlan;
  logic [3:0] record_words;
  logic [15:0] record_sequence;
  logic [13:0] record_length;
  logic [63:0] context_table_rdata;
  logic context_drop;

  pwe_tx_context u_context (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .op_valid(op_valid),
    .op_table(table_take),
    .op_pseudowire(table_take ? tbl_req.index[9:0] : in_pseudowire),
    .op_length(in_length),
    .table_write(tbl_req.write),
    .table_sequence(tbl_req.seq),
    .table_wdata(tbl_req.wdata[63:0]),
    .sram_ce(context_ce),
    .sram_we(context_we),
    .sram_addr(context_addr),
    .sram_wdata(context_wdata),
    .sram_rdata(context_rdata),
    .record_valid(record_valid),
    .record_drop(record_drop),
    .record_template(record_template),
    .record_label(record_label),
    .record_class(record_class),
    .record_ttl(record_ttl),
    .record_control_word(record_control_word),
    .record_udp(record_udp),
    .record_vlan(record_vlan),
    .record_words(record_words),
    .record_sequence(record_sequence),
    .record_length(record_length),
    .table_ack(context_ack),
    .table_rdata(context_table_rdata),
    .context_drop(context_drop)
  );

  // header templates
  logic [2:0] template_ce;
  logic template_we;
  logic [7:0] template_addr;
  logic [127:0] template_wdata;
  logic [127:0] template_rdata [3];

  for (genvar w = 0; w < 3; w++) begin : g_template
    pwe_sram_256x128 u_sram (
      .clk(clk),
      .ce(template_ce[w]),
      .we(template_we),
      .addr(template_addr),
      .wdata(template_wdata),
      .rdata(template_rdata[w])
    );
  end

  logic head_valid;
  logic head_drop;
  logic head_second;
  logic [7:0] head_shift;
  logic [31:0] head_low_mask;
  logic [431:0] head_image;
  logic head_checksum_low;
  logic head_checksum_high;
  logic [15:0] head_checksum;
  logic head_checksum_ready;
  logic head_release;
  logic template_ack;
  logic [127:0] template_table_rdata;

  pwe_tx_header #(
    .QUEUE_DEPTH(FRAMES_WAITING)
  ) u_header (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .record_valid(record_valid),
    .record_drop(record_drop),
    .record_template(record_template),
    .record_label(record_label),
    .record_class(record_class),
    .record_ttl(record_ttl),
    .record_control_word(record_control_word),
    .record_udp(record_udp),
    .record_vlan(record_vlan),
    .record_words(record_words),
    .record_sequence(record_sequence),
    .record_length(record_length),
    .record_taken(record_taken),
    .sram_ce(template_ce),
    .sram_we(template_we),
    .sram_addr(template_addr),
    .sram_wdata(template_wdata),
    .sram_rdata(template_rdata),
    .table_request(tbl_req.valid & (tbl_req.table_id == TBL_TEMPLATE)),
    .table_write(tbl_req.write),
    .table_index(tbl_req.index[9:0]),
    .table_wdata(tbl_req.wdata),
    .table_ack(template_ack),
    .table_rdata(template_table_rdata),
    .head_valid(head_valid),
    .head_drop(head_drop),
    .head_second(head_second),
    .head_shift(head_shift),
    .head_low_mask(head_low_mask),
    .head_image(head_image),
    .head_checksum_low(head_checksum_low),
    .head_checksum_high(head_checksum_high),
    .head_checksum(head_checksum),
    .head_checksum_ready(head_checksum_ready),
    .head_release(head_release)
  );

  // byte shifter and output
  logic frame_sent;

  pwe_encap_shifter u_shifter (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .fifo_valid(fifo_valid),
    .fifo_data(fifo_data),
    .fifo_pop(fifo_pop),
    .head_valid(head_valid),
    .head_drop(head_drop),
    .head_second(head_second),
    .head_shift(head_shift),
    .head_low_mask(head_low_mask),
    .head_image(head_image),
    .head_checksum_low(head_checksum_low),
    .head_checksum_high(head_checksum_high),
    .head_checksum(head_checksum),
    .head_checksum_ready(head_checksum_ready),
    .head_release(head_release),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_beat(out_beat),
    .frame_sent(frame_sent)
  );

  // table answers
  assign tbl_ack = context_ack | template_ack;
  assign tbl_rdata = {64'd0, context_table_rdata} | template_table_rdata;

  // events
  logic error_dropped;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_dropped <= 1'b0;
    end else begin
      error_dropped <= error_drop;
    end
  end

  always_comb begin
    events = '0;
    events[EV_ENCAP_FRAME] = frame_sent;
    events[EV_ENCAP_ERROR_DROP] = error_dropped;
    events[EV_ENCAP_CONTEXT_DROP] = context_drop;
  end

endmodule
