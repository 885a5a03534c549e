module pwe_reorder #(
  parameter int CONTEXTS = 64
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [15:0] reorder_timeout,

  // decapsulated frames
  input  logic in_valid,
  output logic in_ready,
  input  pwe_pkg::beat_t in_beat,

  // frame headers and receive contexts of the decapsulator
  input  logic head_valid,
  output logic head_ready,
  input  logic head_header_ok,
  input  logic head_short,
  input  logic head_short_word,
  input  logic head_label_ok,
  input  logic [5:0] head_length,
  input  logic [3:0] head_nibble,
  input  logic [15:0] head_number,
  input  logic [9:0] head_pseudowire,
  output logic fetch_valid,
  output logic [9:0] fetch_pseudowire,
  input  logic [63:0] fetched_word,
  output logic store_valid,
  output logic [9:0] store_pseudowire,
  output logic [63:0] store_word,
  output logic header_verdict_valid,
  output logic [1:0] header_verdict_reason,
  output logic [5:0] header_verdict_length,
  input  logic [2:0] header_verdict_count,

  // to the resolver
  output logic out_valid,
  input  logic out_ready,
  output pwe_pkg::beat_t out_beat,
  output logic [9:0] out_pseudowire,
  output logic [7:0] out_instance,
  output logic out_learn,

  input  pwe_pkg::tbl_req_t tbl_req,
  output logic tbl_ack,
  output logic [127:0] tbl_rdata,

  output logic [pwe_pkg::EVENTS-1:0] events
);

  import pwe_pkg::*;

  localparam int CONTEXT_BITS = $clog2(CONTEXTS);
  localparam int SLOT_MACROS = (CONTEXTS + 31) / 32;
  localparam int BEAT_BITS = $bits(beat_t);
  localparam int OUT_BITS = BEAT_BITS + 19;

  // input register stage
  logic frame_valid;
  logic frame_ready;
  beat_t frame_beat;

  pwe_skid #(
    .WIDTH(BEAT_BITS)
  ) u_input_skid (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_beat),
    .out_valid(frame_valid),
    .out_ready(frame_ready),
    .out_data(frame_beat)
  );

  // verdicts and the decision pipeline
  logic verdict_valid;
  logic [1:0] verdict_action;
  logic verdict_tail;
  logic [CONTEXT_BITS-1:0] verdict_context;
  logic [5:0] verdict_slot;
  logic [9:0] verdict_pseudowire;
  logic [7:0] verdict_instance;
  logic verdict_learn;
  logic [2:0] verdict_count;
  logic token_valid;
  logic token_release;
  logic [3:0] token_count;
  logic request_valid;
  logic request_direct;
  logic request_announced;
  logic [CONTEXT_BITS-1:0] request_context;
  logic [5:0] request_slot;
  logic [7:0] request_chunk;
  logic [9:0] request_pseudowire;
  logic [2:0] request_count;
  logic [CONTEXTS-1:0] unread;
  logic tail_valid;
  logic tail_error;
  logic input_tail_valid;
  logic input_tail_error;
  logic writer_tail_valid;
  logic writer_tail_error;
  logic writer_tail_chain;
  logic [7:0] writer_tail_chunk;
  logic stored;
  logic [3:0] waiting_valid;
  logic [CONTEXT_BITS-1:0] waiting_context [4];
  logic [5:0] waiting_slot [4];
  logic closing_valid;
  logic [CONTEXT_BITS-1:0] closing_context;
  logic [5:0] closing_slot;
  logic [8:0] free_count;
  logic [EVENTS-1:0] control_events;
  logic error_drop;

  assign tail_valid = input_tail_valid || writer_tail_valid;
  assign tail_error = input_tail_valid ? input_tail_error : writer_tail_error;

  pwe_reorder_control #(
    .CONTEXTS(CONTEXTS)
  ) u_control (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .timeout(reorder_timeout),
    .head_valid(head_valid),
    .head_ready(head_ready),
    .head_header_ok(head_header_ok),
    .head_short(head_short),
    .head_short_word(head_short_word),
    .head_label_ok(head_label_ok),
    .head_length(head_length),
    .head_nibble(head_nibble),
    .head_number(head_number),
    .head_pseudowire(head_pseudowire),
    .fetch_valid(fetch_valid),
    .fetch_pseudowire(fetch_pseudowire),
    .fetched_word(fetched_word),
    .store_valid(store_valid),
    .store_pseudowire(store_pseudowire),
    .store_word(store_word),
    .header_verdict_valid(header_verdict_valid),
    .header_verdict_reason(header_verdict_reason),
    .header_verdict_length(header_verdict_length),
    .header_verdict_count(header_verdict_count),
    .verdict_valid(verdict_valid),
    .verdict_action(verdict_action),
    .verdict_tail(verdict_tail),
    .verdict_context(verdict_context),
    .verdict_slot(verdict_slot),
    .verdict_pseudowire(verdict_pseudowire),
    .verdict_instance(verdict_instance),
    .verdict_learn(verdict_learn),
    .verdict_count(verdict_count),
    .token_valid(token_valid),
    .token_release(token_release),
    .token_count(token_count),
    .release_valid(request_valid),
    .release_direct(request_direct),
    .release_announced(request_announced),
    .release_context(request_context),
    .release_slot(request_slot),
    .release_chunk(request_chunk),
    .release_pseudowire(request_pseudowire),
    .release_count(request_count),
    .unread(unread),
    .tail_valid(tail_valid),
    .tail_error(tail_error),
    .tail_chain(writer_tail_chain),
    .tail_chunk(writer_tail_chunk),
    .stored(stored),
    .stored_context(closing_context),
    .waiting_valid(waiting_valid),
    .waiting_context(waiting_context),
    .waiting_slot(waiting_slot),
    .closing_valid(closing_valid),
    .closing_context(closing_context),
    .closing_slot(closing_slot),
    .free_count(free_count),
    .tbl_req(tbl_req),
    .tbl_ack(tbl_ack),
    .tbl_rdata(tbl_rdata),
    .events(control_events)
  );

  logic error_drop_event;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_drop_event <= 1'b0;
    end else begin
      error_drop_event <= error_drop;
    end
  end

  always_comb begin
    events = control_events;
    events[EV_REORDER_ERROR_DROP] = error_drop_event;
  end

  // receive side: frames pass at once or go to the writer
  logic pass_valid;
  logic pass_ready;
  beat_t pass_beat;
  logic [9:0] pass_pseudowire;
  logic [7:0] pass_instance;
  logic pass_learn;
  logic store_frame_valid;
  logic store_frame_ready;
  beat_t store_beat;
  logic store_buffer;
  logic store_hold;
  logic store_tail;
  logic [CONTEXT_BITS-1:0] store_context;
  logic [5:0] store_slot;
  logic [7:0] store_instance;
  logic store_learn;

  pwe_reorder_input #(
    .CONTEXT_BITS(CONTEXT_BITS)
  ) u_input (
    .clk(clk),
    .rst_n(rst_n),
    .verdict_push(verdict_valid),
    .verdict_action(verdict_action),
    .verdict_tail(verdict_tail),
    .verdict_context(verdict_context),
    .verdict_slot(verdict_slot),
    .verdict_pseudowire(verdict_pseudowire),
    .verdict_instance(verdict_instance),
    .verdict_learn(verdict_learn),
    .verdict_count(verdict_count),
    .in_valid(frame_valid),
    .in_ready(frame_ready),
    .in_beat(frame_beat),
    .pass_valid(pass_valid),
    .pass_ready(pass_ready),
    .pass_beat(pass_beat),
    .pass_pseudowire(pass_pseudowire),
    .pass_instance(pass_instance),
    .pass_learn(pass_learn),
    .store_valid(store_frame_valid),
    .store_ready(store_frame_ready),
    .store_beat(store_beat),
    .store_buffer(store_buffer),
    .store_hold(store_hold),
    .store_tail(store_tail),
    .store_context(store_context),
    .store_slot(store_slot),
    .store_instance(store_instance),
    .store_learn(store_learn),
    .tail_valid(input_tail_valid),
    .tail_error(input_tail_error),
    .waiting_valid(waiting_valid),
    .waiting_context(waiting_context),
    .waiting_slot(waiting_slot)
  );

  // writer
  logic take_valid;
  logic [7:0] take_chunk;
  logic take;
  logic write_valid;
  logic [7:0] write_chunk;
  logic [2:0] write_word;
  logic [255:0] write_data;
  logic write_ready;
  logic [7:0] write_pending;
  logic [7:0] write_drained;
  logic link_first_valid;
  logic [7:0] link_first_chunk;
  logic [26:0] link_first;
  logic link_second_valid;
  logic [7:0] link_second_chunk;
  logic [26:0] link_second;
  logic link_ready;
  logic slot_valid;
  logic [CONTEXT_BITS-1:0] slot_context;
  logic [5:0] slot_slot;
  logic [7:0] slot_chunk;
  logic slot_ready;

  pwe_reorder_writer #(
    .CONTEXT_BITS(CONTEXT_BITS)
  ) u_writer (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(store_frame_valid),
    .in_ready(store_frame_ready),
    .in_beat(store_beat),
    .in_buffer(store_buffer),
    .in_hold(store_hold),
    .in_tail(store_tail),
    .in_context(store_context),
    .in_slot(store_slot),
    .in_instance(store_instance),
    .in_learn(store_learn),
    .take_valid(take_valid),
    .take_chunk(take_chunk),
    .take(take),
    .write_valid(write_valid),
    .write_chunk(write_chunk),
    .write_word(write_word),
    .write_data(write_data),
    .write_ready(write_ready),
    .write_pending(write_pending),
    .write_drained(write_drained),
    .link_first_valid(link_first_valid),
    .link_first_chunk(link_first_chunk),
    .link_first(link_first),
    .link_second_valid(link_second_valid),
    .link_second_chunk(link_second_chunk),
    .link_second(link_second),
    .link_ready(link_ready),
    .slot_valid(slot_valid),
    .slot_context(slot_context),
    .slot_slot(slot_slot),
    .slot_chunk(slot_chunk),
    .slot_ready(slot_ready),
    .tail_valid(writer_tail_valid),
    .tail_error(writer_tail_error),
    .tail_chain(writer_tail_chain),
    .tail_chunk(writer_tail_chunk),
    .closing_valid(closing_valid),
    .closing_context(closing_context),
    .closing_slot(closing_slot),
    .stored(stored)
  );

  // free chunks
  logic give;
  logic [7:0] give_chunk;

  pwe_chunk_free u_free (
    .clk(clk),
    .rst_n(rst_n),
    .take_valid(take_valid),
    .take_chunk(take_chunk),
    .take(take),
    .give(give),
    .give_chunk(give_chunk),
    .free_count(free_count)
  );

  // slot pointers: one macro per 32 contexts
  logic [SLOT_MACROS-1:0] slot_ce;
  logic [SLOT_MACROS-1:0] slot_we;
  logic [7:0] slot_addr [SLOT_MACROS];
  logic [63:0] slot_wdata [SLOT_MACROS];
  logic [63:0] slot_rdata [SLOT_MACROS];
  logic release_valid;
  logic release_announced;
  logic [7:0] release_chunk;
  logic [9:0] release_pseudowire;
  logic release_take;

  pwe_slot_pointers #(
    .CONTEXTS(CONTEXTS)
  ) u_slots (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .write_valid(slot_valid),
    .write_context(slot_context),
    .write_slot(slot_slot),
    .write_chunk(slot_chunk),
    .write_ready(slot_ready),
    .request_valid(request_valid),
    .request_direct(request_direct),
    .request_announced(request_announced),
    .request_context(request_context),
    .request_slot(request_slot),
    .request_chunk(request_chunk),
    .request_pseudowire(request_pseudowire),
    .request_count(request_count),
    .unread(unread),
    .release_valid(release_valid),
    .release_announced(release_announced),
    .release_chunk(release_chunk),
    .release_pseudowire(release_pseudowire),
    .release_take(release_take),
    .sram_ce(slot_ce),
    .sram_we(slot_we),
    .sram_addr(slot_addr),
    .sram_wdata(slot_wdata),
    .sram_rdata(slot_rdata)
  );

  for (genvar m = 0; m < SLOT_MACROS; m++) begin : g_slot
    pwe_sram_256x64 u_sram (
      .clk(clk),
      .ce(slot_ce[m]),
      .we(slot_we[m]),
      .addr(slot_addr[m]),
      .wdata(slot_wdata[m]),
      .rdata(slot_rdata[m])
    );
  end

  // chunk links
  logic link_read;
  logic [7:0] link_chunk;
  logic [26:0] link;
  logic link_ce;
  logic link_we;
  logic [7:0] link_addr;
  logic [31:0] link_wdata;
  logic [31:0] link_rdata;

  pwe_chunk_links u_links (
    .clk(clk),
    .rst_n(rst_n),
    .write_first_valid(link_first_valid),
    .write_first_chunk(link_first_chunk),
    .write_first_link(link_first),
    .write_second_valid(link_second_valid),
    .write_second_chunk(link_second_chunk),
    .write_second_link(link_second),
    .write_ready(link_ready),
    .read_valid(link_read),
    .read_chunk(link_chunk),
    .read_link(link),
    .sram_ce(link_ce),
    .sram_we(link_we),
    .sram_addr(link_addr),
    .sram_wdata(link_wdata),
    .sram_rdata(link_rdata)
  );

  pwe_sram_256x32 u_link_sram (
    .clk(clk),
    .ce(link_ce),
    .we(link_we),
    .addr(link_addr),
    .wdata(link_wdata),
    .rdata(link_rdata)
  );

  // reader
  logic read_valid;
  logic [7:0] read_chunk;
  logic [2:0] read_word;
  logic read_data_valid;
  logic [255:0] read_data;
  logic queue_valid;
  logic queue_void;
  beat_t queue_beat;
  logic [9:0] queue_pseudowire;
  logic [7:0] queue_instance;
  logic queue_learn;
  logic queue_take;

  pwe_reorder_reader u_reader (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .release_valid(release_valid),
    .release_announced(release_announced),
    .release_chunk(release_chunk),
    .release_pseudowire(release_pseudowire),
    .release_take(release_take),
    .link_read(link_read),
    .link_chunk(link_chunk),
    .link(link),
    .read_valid(read_valid),
    .read_chunk(read_chunk),
    .read_word(read_word),
    .read_data_valid(read_data_valid),
    .read_data(read_data),
    .give(give),
    .give_chunk(give_chunk),
    .out_valid(queue_valid),
    .out_void(queue_void),
    .out_beat(queue_beat),
    .out_pseudowire(queue_pseudowire),
    .out_instance(queue_instance),
    .out_learn(queue_learn),
    .out_take(queue_take),
    .error_drop(error_drop)
  );

  // buffer
  pwe_reorder_buffer u_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .write_valid(write_valid),
    .write_chunk(write_chunk),
    .write_word(write_word),
    .write_data(write_data),
    .write_ready(write_ready),
    .write_pending(write_pending),
    .write_drained(write_drained),
    .read_valid(read_valid),
    .read_chunk(read_chunk),
    .read_word(read_word),
    .read_data_valid(read_data_valid),
    .read_data(read_data)
  );

  // output in decision order
  logic merged_valid;
  logic merged_ready;
  beat_t merged_beat;
  logic [9:0] merged_pseudowire;
  logic [7:0] merged_instance;
  logic merged_learn;

  pwe_reorder_output u_output (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .token_push(token_valid),
    .token_release(token_release),
    .token_count(token_count),
    .pass_valid(pass_valid),
    .pass_ready(pass_ready),
    .pass_beat(pass_beat),
    .pass_pseudowire(pass_pseudowire),
    .pass_instance(pass_instance),
    .pass_learn(pass_learn),
    .queue_valid(queue_valid),
    .queue_void(queue_void),
    .queue_beat(queue_beat),
    .queue_pseudowire(queue_pseudowire),
    .queue_instance(queue_instance),
    .queue_learn(queue_learn),
    .queue_take(queue_take),
    .out_valid(merged_valid),
    .out_ready(merged_ready),
    .out_beat(merged_beat),
    .out_pseudowire(merged_pseudowire),
    .out_instance(merged_instance),
    .out_learn(merged_learn)
  );

  pwe_skid #(
    .WIDTH(OUT_BITS)
  ) u_output_skid (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(merged_valid),
    .in_ready(merged_ready),
    .in_data({merged_beat, merged_pseudowire, merged_instance, merged_learn}),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data({out_beat, out_pseudowire, out_instance, out_learn})
  );

endmodule
