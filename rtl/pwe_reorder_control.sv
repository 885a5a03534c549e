module pwe_reorder_control #(
  parameter int CONTEXTS = 64,
  parameter int CONTEXT_BITS = $clog2(CONTEXTS)
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [15:0] timeout,

  // frame headers from the decapsulator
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

  // receive contexts, held by the decapsulator
  output logic fetch_valid,
  output logic [9:0] fetch_pseudowire,
  input  logic [63:0] fetched_word,
  output logic store_valid,
  output logic [9:0] store_pseudowire,
  output logic [63:0] store_word,

  // header verdicts for the decapsulator
  output logic header_verdict_valid,
  output logic [1:0] header_verdict_reason,
  output logic [5:0] header_verdict_length,
  input  logic [2:0] header_verdict_count,

  // frame verdicts for the reorder input
  output logic verdict_valid,
  output logic [1:0] verdict_action,
  output logic verdict_tail,
  output logic [CONTEXT_BITS-1:0] verdict_context,
  output logic [5:0] verdict_slot,
  output logic [9:0] verdict_pseudowire,
  output logic [7:0] verdict_instance,
  output logic verdict_learn,
  input  logic [2:0] verdict_count,

  // output order
  output logic token_valid,
  output logic token_release,
  input  logic [3:0] token_count,

  // releases
  output logic release_valid,
  output logic release_direct,
  output logic release_announced,
  output logic [CONTEXT_BITS-1:0] release_context,
  output logic [5:0] release_slot,
  output logic [7:0] release_chunk,
  output logic [9:0] release_pseudowire,
  input  logic [2:0] release_count,
  input  logic [CONTEXTS-1:0] unread,

  // writer and buffer
  input  logic tail_valid,
  input  logic tail_error,
  input  logic tail_chain,
  input  logic [7:0] tail_chunk,
  input  logic stored,
  input  logic [CONTEXT_BITS-1:0] stored_context,
  input  logic [3:0] waiting_valid,
  input  logic [CONTEXT_BITS-1:0] waiting_context [4],
  input  logic [5:0] waiting_slot [4],
  input  logic closing_valid,
  input  logic [CONTEXT_BITS-1:0] closing_context,
  input  logic [5:0] closing_slot,
  input  logic [8:0] free_count,

  input  pwe_pkg::tbl_req_t tbl_req,
  output logic tbl_ack,
  output logic [127:0] tbl_rdata,

  output logic [pwe_pkg::EVENTS-1:0] events
);

  import pwe_pkg::*;

  localparam logic [2:0] KIND_HEAD = 3'd0;
  localparam logic [2:0] KIND_TAIL = 3'd1;
  localparam logic [2:0] KIND_SERVICE = 3'd2;
  localparam logic [2:0] KIND_READ = 3'd3;
  localparam logic [2:0] KIND_CONFIG = 3'd4;
  localparam logic [2:0] KIND_SEQUENCE = 3'd5;

  localparam logic [1:0] ACTION_PASS = 2'd0;
  localparam logic [1:0] ACTION_BUFFER = 2'd1;
  localparam logic [1:0] ACTION_HOLD = 2'd2;
  localparam logic [1:0] ACTION_DROP = 2'd3;

  localparam logic [1:0] TAIL_CLEAR = 2'd0;
  localparam logic [1:0] TAIL_STALE = 2'd1;
  localparam logic [1:0] TAIL_HOLD = 2'd2;

  localparam logic [1:0] REASON_PASS = 2'd0;
  localparam logic [1:0] REASON_HEADER = 2'd1;
  localparam logic [1:0] REASON_LABEL = 2'd2;
  localparam logic [1:0] REASON_CONTROL_WORD = 2'd3;

  // a buffered frame may need 64 chunks, so each one in flight reserves that many
  localparam int FRAME_CHUNKS = 64;

  // payload by kind
  typedef struct packed {
    logic [2:0] kind;
    logic epoch;
    logic [9:0] pseudowire;
    logic [CONTEXT_BITS-1:0] service;
    logic [63:0] payload;
  } op_t;

  // past the context read the service target is no longer needed
  typedef struct packed {
    logic [2:0] kind;
    logic epoch;
    logic [9:0] pseudowire;
    logic [63:0] payload;
  } late_op_t;

  // Sequence numbers run from 1 to 65535, and an expected value of 0 acts as 65535.
  function automatic logic [15:0] successor(input logic [15:0] number);
    successor = number == 16'hffff ? 16'd1 : number + 16'd1;
  endfunction

  function automatic logic [15:0] forward(input logic [15:0] number, input logic [5:0] step);
    logic [16:0] sum;
    sum = {1'b0, number} + {11'd0, step};
    forward = sum[16] ? sum[15:0] + 16'd1 : sum[15:0];
  endfunction

  // lowest set bit of up to 128, by groups of eight: found bit and index
  function automatic logic [7:0] lowest(input logic [127:0] bits);
    logic [15:0] group_any;
    logic [15:0] group_first;
    logic [2:0] member [16];
    logic [6:0] index;
    for (int g = 0; g < 16; g++) begin
      group_any[g] = |bits[8*g +: 8];
      member[g] = '0;
      for (int m = 7; m >= 0; m--) begin
        if (bits[8*g + m]) begin
          member[g] = 3'(m);
        end
      end
    end
    for (int g = 0; g < 16; g++) begin
      group_first[g] = group_any[g] && (group_any & ((16'd1 << g) - 16'd1)) == 16'd0;
    end
    index = '0;
    for (int g = 0; g < 16; g++) begin
      if (group_first[g]) begin
        index = index | {4'(g), member[g]};
      end
    end
    lowest = {|group_any, index};
  endfunction

  // window offset of a number (modulo 65535) and its class: in order, in window, beyond, late
  function automatic logic [9:0] window(input logic [15:0] number, input logic [15:0] expected);
    logic [16:0] below;
    logic [15:0] above;
    logic [15:0] offset;
    logic in_order;
    below = {1'b0, number} + {1'b0, ~expected};
    above = number - expected;
    offset = below[16] ? above : below[15:0];
    in_order = offset == 16'd0 || offset == 16'hffff;
    window[9] = in_order;
    window[8] = offset[15:6] == 10'd0 && !in_order;
    window[7] = !offset[15] && offset[15:6] != 10'd0;
    window[6] = offset[15] && offset != 16'hffff;
    window[5:0] = in_order ? 6'd0 : offset[5:0];
  endfunction

  // gap timer ticks, one every 64 cycles
  logic [5:0] prescaler;
  logic [15:0] now;
  logic [15:0] deadline;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prescaler <= '0;
      now <= '0;
    end else begin
      prescaler <= prescaler + 6'd1;
      if (prescaler == 6'd63) begin
        now <= now + 16'd1;
      end
    end
  end

  // the deadline may lag by a cycle, since now moves once every 64
  logic [15:0] now_copy;
  logic [15:0] timeout_copy;

  always_ff @(posedge clk) begin
    now_copy <= now;
    timeout_copy <= timeout;
    deadline <= now_copy + timeout_copy;
  end

  // contexts
  logic [9:0] lookup;
  logic [CONTEXTS-1:0] context_match;
  logic [CONTEXTS-1:0] context_select;
  logic [CONTEXTS-1:0] context_free;
  logic [CONTEXTS-1:0] context_request;
  logic [CONTEXTS-1:0] context_waiting;
  logic [CONTEXTS-1:0] owner_select;
  logic [CONTEXTS-1:0] flushing;
  logic [15:0] read_expected [CONTEXTS];
  logic [5:0] read_head [CONTEXTS];
  logic [63:0] read_present [CONTEXTS];
  logic [2:0] read_stale [CONTEXTS];
  logic [CONTEXTS-1:0] read_timed_out;
  logic [9:0] read_owner [CONTEXTS];
  logic [15:0] context_stamp [CONTEXTS];

  // held-back release requests
  logic block_valid;
  logic [CONTEXT_BITS-1:0] block_context;

  // context write port, registered
  logic [CONTEXTS-1:0] write_select;
  logic write_gap;
  logic write_owner;
  logic write_valid;
  logic [9:0] write_pseudowire;
  logic [15:0] write_expected;
  logic [5:0] write_head;
  logic [63:0] write_present;
  logic [2:0] write_stale;
  logic [15:0] write_deadline;
  logic [15:0] write_stamp;

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
    pwe_reorder_context u_context (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .write(write_select[c]),
      .write_gap(write_select[c] && write_gap),
      .write_owner(write_select[c] && write_owner),
      .write_valid(write_valid),
      .write_pseudowire(write_pseudowire),
      .write_expected(write_expected),
      .write_head(write_head),
      .write_present(write_present),
      .write_stale(write_stale),
      .write_deadline(write_deadline),
      .write_stamp(write_stamp),
      .now(now),
      .timeout_enable(timeout != 16'd0),
      .lookup(lookup),
      .match(context_match[c]),
      .select(context_select[c]),
      .read_expected(read_expected[c]),
      .read_head(read_head[c]),
      .read_present(read_present[c]),
      .read_stale(read_stale[c]),
      .read_timed_out(read_timed_out[c]),
      .owner_select(owner_select[c]),
      .read_owner(read_owner[c]),
      .block(block_valid && block_context == CONTEXT_BITS'(c)),
      .unblock(stored && stored_context == CONTEXT_BITS'(c)),
      .flushing(flushing[c]),
      .free(context_free[c]),
      .request(context_request[c]),
      .waiting(context_waiting[c]),
      .stamp(context_stamp[c])
    );
  end

  // flush, one context at a time
  logic flush_active;
  logic [CONTEXT_BITS-1:0] flush_context;
  logic [15:0] flush_expected;
  logic [2:0] flush_stale;
  logic flush_held;
  logic [7:0] flush_chunk;

  always_comb begin
    flushing = '0;
    flushing[flush_context] = flush_active;
  end

  // tail record
  logic tail_pending;
  logic [1:0] tail_kind;
  logic [15:0] tail_successor;
  logic [9:0] tail_pseudowire;

  // stored frames not yet written, and a decision to store one seen a cycle late
  logic [2:0] storing;
  logic wb_storing;

  // Headers stay queued until decided and are issued ahead of that, so an aborted one
  // is issued again.
  localparam int STREAM_BITS = 40;

  logic [STREAM_BITS-1:0] stream_entry [4];
  logic [1:0] push_pointer;
  logic [1:0] issue_pointer;
  logic [1:0] commit_pointer;
  logic [2:0] queued;
  logic [2:0] unissued;
  logic epoch;
  logic stream_commit;
  logic stream_abort;
  logic stream_push;
  logic stream_available;

  // a header that finds the queue drained is issued in the cycle it arrives
  logic stream_bypass;
  logic [STREAM_BITS-1:0] stream_next;

  assign head_ready = queued != 3'd4;
  assign stream_push = head_valid && head_ready;
  assign stream_bypass = unissued == 3'd0;
  assign stream_available = (!stream_bypass || stream_push) && !tail_pending;
  assign stream_next = stream_bypass ? {head_header_ok, head_short, head_short_word, head_label_ok, head_length, head_nibble, head_number, head_pseudowire} : stream_entry[issue_pointer];

  always_ff @(posedge clk) begin
    if (stream_push) begin
      stream_entry[push_pointer] <= {head_header_ok, head_short, head_short_word, head_label_ok, head_length, head_nibble, head_number, head_pseudowire};
    end
  end

  // one operation every second cycle
  logic issue_phase;
  logic issue;
  logic issue_tail;
  logic issue_apb;
  logic issue_service;
  logic issue_stream;
  logic prefer_service;
  op_t issue_op;

  // pending tail operation from the writer
  logic tail_op_pending;
  logic tail_op_issued;
  logic tail_op_error;
  logic tail_op_chain;
  logic [7:0] tail_op_chunk;

  // APB request
  logic apb_issued;
  logic apb_available;

  assign apb_available = tbl_req.valid && tbl_req.table_id == TBL_RX_CONTEXT && !apb_issued;

  // service candidate
  logic candidate_valid;
  logic candidate_full;
  logic [CONTEXT_BITS-1:0] candidate;
  logic [9:0] candidate_owner;

  always_comb begin
    candidate_owner = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      candidate_owner = candidate_owner | read_owner[c];
    end
  end

  always_comb begin
    owner_select = '0;
    owner_select[candidate] = 1'b1;
  end

  assign issue_tail = tail_op_pending && !tail_op_issued;
  assign issue_apb = !issue_tail && apb_available;
  assign issue_service = !issue_tail && !issue_apb && candidate_valid && (prefer_service || !stream_available);
  assign issue_stream = !issue_tail && !issue_apb && !issue_service && stream_available;
  assign issue = issue_phase && (issue_tail || issue_apb || issue_service || issue_stream);

  always_comb begin
    issue_op.kind = KIND_HEAD;
    issue_op.epoch = epoch;
    issue_op.pseudowire = stream_next[9:0];
    issue_op.service = candidate;
    issue_op.payload = {34'd0, stream_next[STREAM_BITS-1:10]};
    if (issue_tail) begin
      issue_op.kind = KIND_TAIL;
      issue_op.pseudowire = tail_pseudowire;
      issue_op.payload = {54'd0, tail_op_error, tail_op_chain, tail_op_chunk};
    end else if (issue_apb) begin
      issue_op.kind = !tbl_req.write ? KIND_READ : (tbl_req.seq ? KIND_SEQUENCE : KIND_CONFIG);
      issue_op.pseudowire = tbl_req.index[9:0];
      issue_op.payload = tbl_req.wdata[63:0];
    end else if (issue_service) begin
      issue_op.kind = KIND_SERVICE;
      issue_op.pseudowire = candidate_owner;
      issue_op.payload = {63'd0, candidate_full};
    end
  end

  // write-back register
  logic wb_touch;
  logic [CONTEXT_BITS-1:0] wb_context;
  logic wb_gap;
  logic wb_store;
  logic [9:0] wb_store_pseudowire;
  logic [63:0] wb_store_word;
  logic wb_frame_push;
  logic wb_token;
  logic wb_release;
  logic wb_ack;
  logic [EVENTS-1:0] wb_events;

  // pipeline stages f, g, x, y1 and y2
  logic f_valid;
  logic g_valid;
  logic x_valid;
  logic y1_valid;
  logic y2_valid;
  op_t f_op;
  op_t g_op;
  op_t x_op;
  late_op_t y1_op;
  logic [2:0] y2_kind;
  logic [9:0] y2_pseudowire;
  logic [63:0] y2_payload;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_phase <= 1'b0;
      f_valid <= 1'b0;
      g_valid <= 1'b0;
      x_valid <= 1'b0;
      y1_valid <= 1'b0;
      y2_valid <= 1'b0;
    end else begin
      issue_phase <= !issue_phase;
      f_valid <= issue;
      g_valid <= f_valid;
      x_valid <= g_valid;
      y1_valid <= x_valid;
      y2_valid <= y1_valid;
    end
  end

  always_ff @(posedge clk) begin
    f_op <= issue_op;
    g_op <= f_op;
    x_op <= g_op;
    y1_op <= '{kind: x_op.kind, epoch: x_op.epoch, pseudowire: x_op.pseudowire, payload: x_op.payload};
    y2_kind <= y1_op.kind;
    y2_pseudowire <= y1_op.pseudowire;
    y2_payload <= y1_op.payload;
  end

  assign fetch_valid = f_valid;
  assign fetch_pseudowire = f_op.pseudowire;

  // context read
  logic [CONTEXTS-1:0] service_select;
  logic [CONTEXTS-1:0] excluded;
  logic x_hit;
  logic [CONTEXT_BITS-1:0] x_context;
  logic [15:0] x_expected;
  logic [5:0] x_head;
  logic [63:0] x_present;
  logic [2:0] x_stale;
  logic x_timed_out;
  logic x_free_valid;
  logic [CONTEXT_BITS-1:0] x_free;
  logic y2_free_valid;
  logic [CONTEXT_BITS-1:0] y2_free;

  assign lookup = g_op.pseudowire;

  // the target of a service operation is decoded along with the lookup
  always_ff @(posedge clk) begin
    service_select <= '0;
    service_select[g_op.service] <= g_op.kind == KIND_SERVICE;
  end

  always_comb begin
    excluded = '0;
    excluded[y2_free] = y2_valid && y2_free_valid;
  end

  assign context_select = context_match & (x_op.kind == KIND_SERVICE ? service_select : '1);

  always_comb begin
    x_hit = |context_select;
    x_context = '0;
    x_expected = '0;
    x_head = '0;
    x_present = '0;
    x_stale = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (context_select[c]) begin
        x_context = x_context | CONTEXT_BITS'(c);
      end
      x_expected = x_expected | read_expected[c];
      x_head = x_head | read_head[c];
      x_present = x_present | read_present[c];
      x_stale = x_stale | read_stale[c];
    end
    x_timed_out = |read_timed_out;
  end

  logic [7:0] free_lowest;

  assign free_lowest = lowest(128'(context_free) & ~128'(unread) & ~128'(excluded));
  assign x_free_valid = free_lowest[7];
  assign x_free = CONTEXT_BITS'(free_lowest[6:0]);

  // y1 registers
  logic y1_hit;
  logic [CONTEXT_BITS-1:0] y1_context;
  logic [15:0] y1_expected;
  logic [5:0] y1_head;
  logic [63:0] y1_present;
  logic [2:0] y1_stale;
  logic y1_timed_out;
  logic [63:0] y1_word;
  logic y1_free_valid;
  logic [CONTEXT_BITS-1:0] y1_free;
  logic ahead_valid;
  logic [CONTEXT_BITS-1:0] ahead_free;

  always_ff @(posedge clk) begin
    y1_hit <= x_hit;
    y1_context <= x_context;
    y1_expected <= x_expected;
    y1_head <= x_head;
    y1_present <= x_present;
    y1_stale <= x_stale;
    y1_timed_out <= x_timed_out;
    y1_word <= fetched_word;
    y1_free_valid <= x_free_valid;
    y1_free <= x_free;
    ahead_valid <= y2_valid && y2_free_valid;
    ahead_free <= y2_free;
  end


  // bypass from the write-back register
  logic wb_applies;
  logic a_hit;
  logic [CONTEXT_BITS-1:0] a_context;
  logic [15:0] a_expected;
  logic [5:0] a_head;
  logic [63:0] a_present;
  logic [2:0] a_stale;
  logic a_timed_out;
  logic [63:0] a_word;
  logic word_bypass;
  logic write_hit;

  // The compares with the write-back register are made a cycle ahead, between the
  // operation in y2 and the one in x, so that the bypass selects are ready early.
  logic same_pseudowire;
  logic allocated;
  logic free_read;
  logic context_read;
  logic free_service;
  logic context_service;
  logic same_read;
  logic same_service;

  always_ff @(posedge clk) begin
    same_pseudowire <= y2_pseudowire == x_op.pseudowire;
    allocated <= head_allocate;
    free_read <= y2_free == x_context;
    context_read <= y2_context == x_context;
    free_service <= y2_free == x_op.service;
    context_service <= y2_context == x_op.service;
  end

  assign same_read = allocated ? free_read : context_read;
  assign same_service = allocated ? free_service : context_service;
  assign word_bypass = wb_store && same_pseudowire;
  assign write_hit = write_valid && same_pseudowire;

  always_comb begin
    if (y1_hit) begin
      wb_applies = wb_touch && same_read;
    end else begin
      wb_applies = wb_touch && write_hit && (y1_op.kind != KIND_SERVICE || same_service);
    end
    a_hit = wb_applies ? write_hit : y1_hit;
    a_context = wb_applies ? wb_context : y1_context;
    a_expected = wb_applies ? write_expected : y1_expected;
    a_head = wb_applies ? write_head : y1_head;
    a_present = wb_applies ? write_present : y1_present;
    a_stale = wb_applies ? write_stale : y1_stale;
    a_timed_out = wb_applies ? y1_timed_out && !wb_gap : y1_timed_out;
    a_word = word_bypass ? wb_store_word : y1_word;
  end

  // receive checks
  logic w_valid;
  logic w_control_word;
  logic w_sequencing;
  logic [15:0] w_expected;
  logic [2:0] w_stale;
  logic p_header_ok;
  logic p_short;
  logic p_short_word;
  logic p_label_ok;
  logic [5:0] p_length;
  logic [3:0] p_nibble;
  logic [15:0] p_number;
  logic [1:0] reason;
  logic [5:0] header_length;
  logic [15:0] number;
  logic sequenced;

  assign w_valid = a_word[63];
  assign w_control_word = a_word[42];
  assign w_sequencing = a_word[41];
  assign w_expected = a_word[15:0];
  assign w_stale = a_word[18:16];
  assign {p_header_ok, p_short, p_short_word, p_label_ok, p_length, p_nibble, p_number} = y1_op.payload[29:0];

  always_comb begin
    if (!p_header_ok || p_short) begin
      reason = REASON_HEADER;
    end else if (!p_label_ok || !w_valid) begin
      reason = REASON_LABEL;
    end else if (w_control_word && p_short_word) begin
      reason = REASON_HEADER;
    end else if (w_control_word && p_nibble != 4'd0) begin
      reason = REASON_CONTROL_WORD;
    end else begin
      reason = REASON_PASS;
    end
  end

  assign header_length = p_length + (w_control_word ? 6'd4 : 6'd0);
  assign number = p_number;
  assign sequenced = w_sequencing && w_control_word && number != 16'd0;

  // Window offset and class, worked out for each of the four places the expected number
  // can come from and picked after the bypass compares, which are as deep as the offset.
  logic [15:0] base_expected;
  logic [2:0] base_stale;
  logic [9:0] window_written;
  logic [9:0] window_stored;
  logic [9:0] window_read;
  logic [9:0] window_word;
  logic [9:0] window_picked;
  logic [5:0] offset;
  logic in_order;
  logic in_window;
  logic beyond;
  logic late;

  assign base_expected = a_hit ? a_expected : w_expected;
  assign base_stale = a_hit ? a_stale : w_stale;
  assign window_written = window(number, write_expected);
  assign window_stored = window(number, wb_store_word[15:0]);
  assign window_read = window(number, y1_expected);
  assign window_word = window(number, y1_word[15:0]);

  always_comb begin
    if (a_hit) begin
      window_picked = wb_applies ? window_written : window_read;
    end else begin
      window_picked = word_bypass ? window_stored : window_word;
    end
  end

  assign {in_order, in_window, beyond, late, offset} = window_picked;

  // first frame after the gap, found for both candidate states before the bypass picks one
  logic [5:0] gap;
  logic gap_found;
  logic [7:0] read_gap;
  logic [7:0] written_gap;
  logic [1:0] gap_found_both;

  // slots of 64 never set index bit 6
  assign read_gap = lowest({64'd0, y1_present[63:1], 1'b0});
  assign written_gap = lowest({64'd0, write_present[63:1], 1'b0});
  assign gap_found_both = {written_gap[7] || written_gap[6], read_gap[7] || read_gap[6]};
  assign gap_found = wb_applies ? gap_found_both[1] : gap_found_both[0];
  assign gap = wb_applies ? written_gap[5:0] : read_gap[5:0];

  // retries
  logic own_flush;
  logic head_store;
  logic room_header;
  logic room_frame;
  logic room_release;
  logic room_buffer;
  logic y1_squash;
  logic y1_abort;
  logic [1:0] tail_kind_now;
  logic resync_now;
  logic discard_now;
  logic held_arriving;

  assign own_flush = a_hit && flush_active && flush_context == a_context;
  assign head_store = sequenced && (in_window || beyond);
  assign room_header = header_verdict_count != 3'd4;
  assign room_frame = 4'(verdict_count) + 4'(wb_frame_push) < 4'd4 && 5'(token_count) + 5'(wb_token) < 5'd8;
  assign room_release = 4'(release_count) + 4'(wb_release) < 4'd4 && 5'(token_count) + 5'(wb_token) < 5'd8;
  assign room_buffer = 12'(free_count) >= 12'(FRAME_CHUNKS) * (12'(storing) + 12'(wb_storing) + 12'd1);
  assign tail_kind_now = tail_kind;
  assign resync_now = !y1_op.payload[9] && (tail_kind_now == TAIL_HOLD ? y1_op.payload[8] : tail_kind_now == TAIL_STALE && base_stale == 3'd7);
  // an errored frame held beyond the window gives its chunks back through the release
  // queue, so like a resynchronizing one it waits for room there
  assign discard_now = y1_op.payload[9] && tail_kind_now == TAIL_HOLD && y1_op.payload[8];

  // A sequence command waits for a held frame of its pseudowire, whose resynchronization
  // after the command's flush would find no context and overwrite the command's number.
  assign held_arriving = tail_pending && tail_kind == TAIL_HOLD && tail_pseudowire == y1_op.pseudowire;

  always_comb begin
    y1_squash = y1_op.kind == KIND_HEAD && y1_op.epoch != epoch;
    y1_abort = 1'b0;
    case (y1_op.kind)
      KIND_HEAD: begin
        y1_abort = tail_pending || !room_header || (reason == REASON_PASS && (own_flush || !room_frame || (head_store && !room_buffer)));
      end
      KIND_TAIL: begin
        y1_abort = (resync_now && (a_hit ? flush_active : !room_release)) || (discard_now && !room_release);
      end
      KIND_SEQUENCE: begin
        y1_abort = a_hit && (flush_active || held_arriving);
      end
      default: begin
        y1_abort = 1'b0;
      end
    endcase
  end

  // The search leaves out the context that the operation ahead found free, which is still
  // free unless that operation took it.
  logic ahead_kept;

  assign ahead_kept = ahead_valid && !allocated;

  // y2 registers
  logic y2_squash;
  logic y2_abort;
  logic y2_hit;
  logic [CONTEXT_BITS-1:0] y2_context;
  logic [15:0] y2_expected;
  logic [5:0] y2_head;
  logic [63:0] y2_present;
  logic [2:0] y2_stale;
  logic y2_timed_out;
  logic [63:0] y2_word;
  logic [1:0] y2_reason;
  logic [5:0] y2_length;
  logic [15:0] y2_successor;
  logic y2_sequenced;
  logic [5:0] y2_offset;
  logic y2_in_order;
  logic y2_in_window;
  logic y2_beyond;
  logic y2_late;
  logic [5:0] y2_gap;
  logic y2_gap_found;
  logic y2_empties;
  logic y2_own_flush;

  always_ff @(posedge clk) begin
    y2_squash <= y1_squash;
    y2_abort <= y1_abort;
    y2_hit <= a_hit;
    y2_context <= a_context;
    y2_expected <= base_expected;
    y2_head <= a_head;
    y2_present <= a_present;
    y2_stale <= base_stale;
    y2_timed_out <= a_timed_out;
    y2_word <= a_word;
    y2_reason <= reason;
    y2_length <= header_length;
    y2_successor <= successor(number);
    y2_sequenced <= sequenced;
    y2_offset <= offset;
    y2_in_order <= in_order;
    y2_in_window <= in_window;
    y2_beyond <= beyond;
    y2_late <= late;
    y2_gap <= gap;
    y2_gap_found <= gap_found;
    y2_empties <= wb_applies ? write_present[63:1] == 63'd0 : y1_present[63:1] == 63'd0;
    y2_own_flush <= own_flush;
    y2_free_valid <= y1_free_valid || ahead_kept;
    y2_free <= y1_free_valid ? y1_free : ahead_free;
  end

  // decision
  logic act;
  logic is_head;
  logic is_tail;
  logic is_service;
  logic duplicate;
  logic head_pass;
  logic head_unsequenced;
  logic head_in_order;
  logic head_duplicate;
  logic head_buffer;
  logic head_allocate;
  logic head_no_context;
  logic head_hold;
  logic head_late;
  logic head_frame;
  logic head_tail;
  logic [1:0] head_tail_kind;
  logic clean;
  logic tail_clear;
  logic tail_count;
  logic tail_resync;
  logic tail_discard;
  logic service_release;
  logic service_skip;
  logic service_end;
  logic release_room;
  logic sequence_flush;
  logic [5:0] slot;

  assign act = y2_valid && !y2_squash && !y2_abort;
  assign is_head = act && y2_kind == KIND_HEAD;
  assign is_tail = act && y2_kind == KIND_TAIL;
  assign is_service = act && y2_kind == KIND_SERVICE;
  assign duplicate = y2_hit && y2_present[y2_offset] && (y2_in_order || y2_in_window);

  assign head_frame = is_head && y2_reason == REASON_PASS;
  assign head_unsequenced = head_frame && !y2_sequenced;
  assign head_in_order = head_frame && y2_sequenced && y2_in_order && !duplicate;
  assign head_duplicate = head_frame && y2_sequenced && duplicate;
  assign head_buffer = head_frame && y2_sequenced && y2_in_window && !duplicate && y2_hit;
  assign head_allocate = head_frame && y2_sequenced && y2_in_window && !duplicate && !y2_hit && y2_free_valid;
  assign head_no_context = head_frame && y2_sequenced && y2_in_window && !duplicate && !y2_hit && !y2_free_valid;
  assign head_hold = head_frame && y2_sequenced && y2_beyond;
  assign head_late = head_frame && y2_sequenced && y2_late;
  assign head_pass = head_unsequenced || head_in_order || head_no_context;
  assign head_tail = head_hold || head_late || ((head_in_order || head_buffer || head_allocate || head_no_context) && y2_stale != 3'd0);
  assign head_tail_kind = head_hold ? TAIL_HOLD : (head_late ? TAIL_STALE : TAIL_CLEAR);
  assign slot = y2_head + y2_offset;

  assign clean = !y2_payload[9];
  assign tail_clear = is_tail && tail_kind == TAIL_CLEAR && clean;
  assign tail_count = is_tail && tail_kind == TAIL_STALE && clean && y2_stale != 3'd7;
  assign tail_resync = is_tail && clean && (tail_kind == TAIL_HOLD ? y2_payload[8] : tail_kind == TAIL_STALE && y2_stale == 3'd7);
  assign tail_discard = is_tail && tail_kind == TAIL_HOLD && y2_payload[8] && !clean;

  assign release_room = 4'(release_count) + 4'(wb_release) < 4'd4 && 5'(token_count) + 5'(wb_token) < 5'd8;
  // the frame at the head may still be on its way to the buffer
  logic head_unwritten;

  always_comb begin
    head_unwritten = closing_valid && closing_context == y2_context && closing_slot == y2_head;
    for (int i = 0; i < 4; i++) begin
      if (waiting_valid[i] && waiting_context[i] == y2_context && waiting_slot[i] == y2_head) begin
        head_unwritten = 1'b1;
      end
    end
  end

  assign service_release = is_service && y2_hit && y2_present[0] && !head_unwritten && release_room;
  assign service_skip = is_service && y2_hit && !y2_present[0] && y2_gap_found && (y2_own_flush || y2_timed_out || y2_payload[0]);
  assign service_end = is_service && y2_hit && y2_own_flush && y2_present == 64'd0 && (!flush_held || release_room);
  assign sequence_flush = act && y2_kind == KIND_SEQUENCE && y2_hit;

  // next context state
  logic touch;
  logic next_gap;
  logic next_owner;
  logic next_valid;
  logic [15:0] next_expected;
  logic [5:0] next_head;
  logic [63:0] next_present;
  logic [2:0] next_stale;
  logic [63:0] offset_bit;
  logic advance;
  logic frees;

  assign offset_bit = 64'd1 << y2_offset;
  assign advance = (head_in_order && y2_hit) || service_release;
  assign frees = (service_release && y2_empties && !y2_own_flush) || service_end;

  always_comb begin
    touch = 1'b0;
    next_gap = 1'b0;
    next_owner = 1'b0;
    next_valid = 1'b1;
    next_expected = y2_expected;
    next_head = y2_head;
    next_present = y2_present;
    next_stale = y2_stale;
    if (advance) begin
      touch = 1'b1;
      next_gap = 1'b1;
      next_expected = successor(y2_expected);
      next_head = y2_head + 6'd1;
      next_present = y2_present >> 1;
      next_valid = !frees;
    end
    if (head_buffer) begin
      touch = 1'b1;
      next_present = y2_present | offset_bit;
    end
    if (head_allocate) begin
      touch = 1'b1;
      next_gap = 1'b1;
      next_owner = 1'b1;
      next_head = 6'd0;
      next_present = offset_bit;
    end
    if (service_skip) begin
      touch = 1'b1;
      next_gap = 1'b1;
      next_expected = forward(y2_expected, y2_gap);
      next_head = y2_head + y2_gap;
      next_present = y2_present >> y2_gap;
    end
    if (service_end) begin
      touch = 1'b1;
      next_gap = 1'b1;
      next_valid = 1'b0;
    end
    if (y2_hit && (tail_clear || tail_count)) begin
      touch = 1'b1;
      next_stale = tail_clear ? 3'd0 : y2_stale + 3'd1;
    end
  end

  // receive context write
  logic next_store;
  logic [63:0] next_word;

  always_comb begin
    next_store = 1'b0;
    next_word = y2_word;
    if (!y2_hit && (head_in_order || head_no_context)) begin
      next_store = 1'b1;
      next_word[15:0] = y2_successor;
    end
    if (!y2_hit && (tail_clear || tail_count)) begin
      next_store = 1'b1;
      next_word[18:16] = tail_clear ? 3'd0 : y2_stale + 3'd1;
    end
    if (!y2_hit && tail_resync) begin
      next_store = 1'b1;
      next_word[18:16] = 3'd0;
      next_word[15:0] = tail_successor;
    end
    if (service_release && frees) begin
      next_store = 1'b1;
      next_word[18:16] = y2_stale;
      next_word[15:0] = successor(y2_expected);
    end
    if (service_end) begin
      next_store = 1'b1;
      next_word[18:16] = flush_stale;
      next_word[15:0] = flush_expected;
    end
    if (act && y2_kind == KIND_CONFIG) begin
      next_store = 1'b1;
      next_word[63:32] = y2_payload[63:32];
    end
    if (act && y2_kind == KIND_SEQUENCE && !y2_hit) begin
      next_store = 1'b1;
      next_word[31:0] = y2_payload[31:0];
    end
  end

  // queue pushes
  logic next_frame_push;
  logic next_token_push;
  logic next_token_release;
  logic next_release_push;
  logic next_release_direct;
  logic next_release_announced;
  logic [7:0] next_release_chunk;
  logic [1:0] next_action;
  logic held_release;

  assign held_release = (tail_resync && !y2_hit && tail_kind == TAIL_HOLD) || (service_end && flush_held);
  assign next_frame_push = head_frame;
  assign next_token_push = head_pass || service_release || held_release;
  assign next_token_release = !head_pass;
  assign next_release_push = service_release || held_release || tail_discard;
  assign next_release_direct = !service_release;
  assign next_release_announced = !tail_discard;
  assign next_release_chunk = service_end ? flush_chunk : y2_payload[7:0];

  always_comb begin
    if (head_pass) begin
      next_action = ACTION_PASS;
    end else if (head_buffer || head_allocate) begin
      next_action = ACTION_BUFFER;
    end else if (head_hold) begin
      next_action = ACTION_HOLD;
    end else begin
      next_action = ACTION_DROP;
    end
  end

  // events
  logic [EVENTS-1:0] next_events;

  always_comb begin
    next_events = '0;
    next_events[EV_REORDER_IN_ORDER] = head_unsequenced || head_in_order;
    next_events[EV_REORDER_BUFFERED] = head_buffer || head_allocate;
    next_events[EV_REORDER_STALE_DROP] = head_duplicate || head_late;
    next_events[EV_REORDER_RESYNC] = tail_resync;
    next_events[EV_REORDER_TIMEOUT] = service_skip && !y2_own_flush && y2_timed_out;
    next_events[EV_REORDER_NO_CONTEXT] = head_no_context;
    next_events[EV_REORDER_FULL_SKIP] = service_skip && !y2_own_flush && !y2_timed_out;
  end

  // control registers
  assign stream_commit = is_head;
  assign stream_abort = y2_valid && !y2_squash && y2_abort && y2_kind == KIND_HEAD;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_pointer <= '0;
      issue_pointer <= '0;
      commit_pointer <= '0;
      queued <= '0;
      unissued <= '0;
      epoch <= 1'b0;
    end else begin
      if (stream_push) begin
        push_pointer <= push_pointer + 2'd1;
      end
      if (stream_commit) begin
        commit_pointer <= commit_pointer + 2'd1;
      end
      queued <= queued + 3'(stream_push) - 3'(stream_commit);
      if (stream_abort) begin
        issue_pointer <= commit_pointer;
        unissued <= queued + 3'(stream_push);
        epoch <= !epoch;
      end else begin
        if (issue && issue_stream) begin
          issue_pointer <= issue_pointer + 2'd1;
        end
        unissued <= unissued + 3'(stream_push) - 3'(issue && issue_stream);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer_service <= 1'b0;
      tail_op_pending <= 1'b0;
      tail_op_issued <= 1'b0;
      apb_issued <= 1'b0;
      tail_pending <= 1'b0;
      flush_active <= 1'b0;
      storing <= '0;
      wb_storing <= 1'b0;
    end else begin
      if (issue && candidate_valid && stream_available) begin
        prefer_service <= !issue_service;
      end
      if (tail_valid) begin
        tail_op_pending <= 1'b1;
      end else if (is_tail) begin
        tail_op_pending <= 1'b0;
      end
      if (issue && issue_tail) begin
        tail_op_issued <= 1'b1;
      end else if (y2_valid && y2_kind == KIND_TAIL) begin
        tail_op_issued <= 1'b0;
      end
      if (issue && issue_apb) begin
        apb_issued <= 1'b1;
      end else if (y2_valid && y2_abort && y2_kind >= KIND_READ) begin
        apb_issued <= 1'b0;
      end else if (!tbl_req.valid) begin
        apb_issued <= 1'b0;
      end
      if (is_head && head_tail) begin
        tail_pending <= 1'b1;
      end else if (is_tail) begin
        tail_pending <= 1'b0;
      end
      if ((tail_resync && y2_hit) || sequence_flush) begin
        flush_active <= 1'b1;
      end else if (service_end) begin
        flush_active <= 1'b0;
      end
      wb_storing <= head_buffer || head_allocate || head_hold;
      storing <= storing + 3'(wb_storing) - 3'(stored);
    end
  end

  always_ff @(posedge clk) begin
    if (tail_valid) begin
      tail_op_error <= tail_error;
      tail_op_chain <= tail_chain;
      tail_op_chunk <= tail_chunk;
    end
    if (is_head && head_tail) begin
      tail_kind <= head_tail_kind;
      tail_successor <= y2_successor;
      tail_pseudowire <= y2_pseudowire;
    end
    if (tail_resync && y2_hit) begin
      flush_context <= y2_context;
      flush_expected <= tail_successor;
      flush_stale <= 3'd0;
      flush_held <= tail_kind == TAIL_HOLD;
      flush_chunk <= y2_payload[7:0];
    end else if (sequence_flush) begin
      flush_context <= y2_context;
      flush_expected <= y2_payload[15:0];
      flush_stale <= y2_payload[18:16];
      flush_held <= 1'b0;
    end
  end

  // A release held for an unwritten head is lifted by the writer's stored pulse for that context. The
  // hold reaches the context a cycle after the decision, so a head whose write completes in the cycle of
  // the decision is not held: its pulse lands first and would leave the context held with its frame whole.
  logic head_stored_now;

  assign head_stored_now = stored && stored_context == y2_context && closing_slot == y2_head;

  // write-back register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_valid <= 1'b0;
    end else begin
      block_valid <= is_service && y2_hit && y2_present[0] && head_unwritten && !head_stored_now;
    end
  end

  always_ff @(posedge clk) begin
    block_context <= y2_context;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_touch <= 1'b0;
      wb_store <= 1'b0;
      wb_frame_push <= 1'b0;
      wb_token <= 1'b0;
      wb_release <= 1'b0;
      wb_ack <= 1'b0;
      wb_events <= '0;
      write_select <= '0;
    end else begin
      wb_touch <= touch;
      wb_store <= next_store;
      wb_frame_push <= next_frame_push;
      wb_token <= next_token_push;
      wb_release <= next_release_push;
      wb_ack <= act && y2_kind >= KIND_READ;
      wb_events <= next_events;
      write_select <= '0;
      if (touch) begin
        write_select[head_allocate ? y2_free : y2_context] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    wb_context <= head_allocate ? y2_free : y2_context;
    wb_gap <= next_gap;
    write_gap <= next_gap;
    write_owner <= next_owner;
    write_valid <= next_valid;
    write_pseudowire <= y2_pseudowire;
    write_expected <= next_expected;
    write_head <= next_head;
    write_present <= next_present;
    write_stale <= next_stale;
    write_deadline <= deadline;
    write_stamp <= now;
    wb_store_pseudowire <= y2_pseudowire;
    wb_store_word <= next_word;
    verdict_action <= next_action;
    verdict_tail <= head_tail;
    verdict_context <= head_allocate ? y2_free : y2_context;
    verdict_slot <= head_allocate ? y2_offset : slot;
    verdict_pseudowire <= y2_pseudowire;
    verdict_instance <= y2_word[39:32];
    verdict_learn <= y2_word[40];
    token_release <= next_token_release;
    release_direct <= next_release_direct;
    release_announced <= next_release_announced;
    release_context <= y2_context;
    release_slot <= y2_head;
    release_chunk <= next_release_chunk;
    release_pseudowire <= y2_pseudowire;
    tbl_rdata <= '0;
    if (act && y2_kind == KIND_READ) begin
      tbl_rdata[63:0] <= y2_hit ? {y2_word[63:19], y2_stale, y2_expected} : y2_word;
    end
  end

  assign store_valid = wb_store;
  assign store_pseudowire = wb_store_pseudowire;
  assign store_word = wb_store_word;
  assign header_verdict_valid = is_head;
  assign header_verdict_reason = y2_reason;
  assign header_verdict_length = y2_length;
  assign verdict_valid = wb_frame_push;
  assign token_valid = wb_token;
  assign release_valid = wb_release;
  assign tbl_ack = wb_ack;
  assign events = wb_events;

  // Service requests go round robin over the contexts. When the buffer is nearly full and
  // nothing can be released, the oldest waiting context is served.
  logic [CONTEXTS-1:0] requests;
  logic [CONTEXT_BITS-1:0] last_served;
  logic [CONTEXTS-1:0] above;
  logic [CONTEXTS-1:0] upper;
  logic [7:0] upper_lowest;
  logic [7:0] any_lowest;
  logic any_found;
  logic [CONTEXT_BITS-1:0] picked;
  logic nearly_full;
  logic oldest_valid;
  logic [CONTEXT_BITS-1:0] oldest;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      requests <= '0;
    end else begin
      requests <= context_request;
    end
  end

  always_comb begin
    above = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      above[c] = CONTEXT_BITS'(c) > last_served;
    end
  end

  assign upper = requests & above;
  assign upper_lowest = lowest(128'(upper));
  assign any_lowest = lowest(128'(requests));
  assign picked = CONTEXT_BITS'(upper_lowest[7] ? upper_lowest[6:0] : any_lowest[6:0]);
  assign any_found = any_lowest[7];

  assign nearly_full = free_count < 9'(FRAME_CHUNKS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
      last_served <= '0;
    end else if (!issue_phase) begin
      candidate_valid <= any_found || (nearly_full && oldest_valid);
    end else if (issue && issue_service) begin
      candidate_valid <= 1'b0;
      last_served <= candidate;
    end
  end

  always_ff @(posedge clk) begin
    if (!issue_phase) begin
      candidate <= any_found ? picked : oldest;
      candidate_full <= !any_found;
    end
  end

  // Oldest waiting context, swept in three steps: select, age, compare. Each context is
  // judged two cycles after it is read, which no rule depends on.
  logic [CONTEXT_BITS-1:0] sweep;
  logic sweep_last;
  logic read_waiting;
  logic [15:0] read_stamp;
  logic [CONTEXT_BITS-1:0] read_index;
  logic read_last;
  logic aged_waiting;
  logic [15:0] aged;
  logic [CONTEXT_BITS-1:0] aged_index;
  logic aged_last;
  logic aged_better;
  logic best_valid;
  logic [CONTEXT_BITS-1:0] best;
  logic [15:0] best_age;

  // the sweep index never passes the last context, but the tables are padded so that every index reads a value
  localparam int SWEEP_SPAN = 2 ** CONTEXT_BITS;
  logic [SWEEP_SPAN-1:0] waiting_span;
  logic [15:0] stamp_span [SWEEP_SPAN];

  assign waiting_span = SWEEP_SPAN'(context_waiting);

  always_comb begin
    stamp_span = '{default: '0};
    for (int c = 0; c < CONTEXTS; c++) begin
      stamp_span[c] = context_stamp[c];
    end
  end

  assign sweep_last = sweep == CONTEXT_BITS'(CONTEXTS - 1);
  assign aged_better = aged_waiting && (!best_valid || aged > best_age);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep <= '0;
      read_waiting <= 1'b0;
      read_last <= 1'b0;
      aged_waiting <= 1'b0;
      aged_last <= 1'b0;
      best_valid <= 1'b0;
      oldest_valid <= 1'b0;
    end else begin
      sweep <= sweep_last ? '0 : sweep + 1'b1;
      read_waiting <= waiting_span[sweep];
      read_last <= sweep_last;
      aged_waiting <= read_waiting;
      aged_last <= read_last;
      if (aged_last) begin
        best_valid <= 1'b0;
        oldest_valid <= best_valid || aged_waiting;
      end else if (aged_better) begin
        best_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    read_stamp <= stamp_span[sweep];
    read_index <= sweep;
    aged <= now - read_stamp;
    aged_index <= read_index;
    if (aged_better) begin
      best <= aged_index;
      best_age <= aged;
    end
    if (aged_last) begin
      oldest <= aged_better ? aged_index : best;
    end
  end

endmodule
