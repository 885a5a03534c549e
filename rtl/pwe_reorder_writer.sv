module pwe_reorder_writer #(
  parameter int CONTEXT_BITS = 6
) (
  input  logic clk,
  input  logic rst_n,

  // frames to store or drop
  input  logic in_valid,
  output logic in_ready,
  input  pwe_pkg::beat_t in_beat,
  input  logic in_buffer,
  input  logic in_hold,
  input  logic in_tail,
  input  logic [CONTEXT_BITS-1:0] in_context,
  input  logic [5:0] in_slot,
  input  logic [7:0] in_instance,
  input  logic in_learn,

  // free chunks
  input  logic take_valid,
  input  logic [7:0] take_chunk,
  output logic take,

  // buffer words
  output logic write_valid,
  output logic [7:0] write_chunk,
  output logic [2:0] write_word,
  output logic [255:0] write_data,
  input  logic write_ready,
  input  logic [7:0] write_pending,
  input  logic [7:0] write_drained,

  // chunk links
  output logic link_first_valid,
  output logic [7:0] link_first_chunk,
  output logic [26:0] link_first,
  output logic link_second_valid,
  output logic [7:0] link_second_chunk,
  output logic [26:0] link_second,
  input  logic link_ready,

  // head chunk into the slot pointers
  output logic slot_valid,
  output logic [CONTEXT_BITS-1:0] slot_context,
  output logic [5:0] slot_slot,
  output logic [7:0] slot_chunk,
  input  logic slot_ready,

  // tail of a frame whose verdict waits for it
  output logic tail_valid,
  output logic tail_error,
  output logic tail_chain,
  output logic [7:0] tail_chunk,

  // stored frame not yet whole in the buffer
  output logic closing_valid,
  output logic [CONTEXT_BITS-1:0] closing_context,
  output logic [5:0] closing_slot,
  output logic stored
);

  // frame state
  logic storing;
  logic truncated;
  logic needs_tail;
  logic [CONTEXT_BITS-1:0] frame_context;
  logic [5:0] frame_slot;
  logic [7:0] frame_instance;
  logic frame_learn;
  logic [7:0] head_chunk;
  logic [7:0] head_next;
  logic [7:0] current_chunk;
  logic [2:0] word;
  logic chunk_full;

  // beat classification
  logic starting;
  logic ending;
  logic frame_stored;
  logic need_chunk;
  logic out_of_chunks;
  logic store_now;
  logic inner_link;
  logic accept;

  assign starting = in_beat.first;
  assign ending = in_beat.last;
  assign frame_stored = starting ? in_buffer || in_hold : storing;
  assign need_chunk = starting ? frame_stored : storing && !truncated && chunk_full;
  assign out_of_chunks = need_chunk && !take_valid;
  assign store_now = frame_stored && !(starting ? 1'b0 : truncated) && !out_of_chunks;
  assign inner_link = !starting && need_chunk && take_valid && current_chunk != head_chunk;

  // head link, one cycle after the last beat
  logic head_pending;
  logic closing;
  logic slot_pending;
  logic start_blocked;
  logic end_blocked;
  logic links_needed;

  assign start_blocked = starting && (slot_pending || (frame_stored && !take_valid));
  assign end_blocked = ending && (closing || settling);
  assign links_needed = (frame_stored && ending) || inner_link;
  assign in_ready = !start_blocked && !end_blocked && (!store_now || write_ready) && (!links_needed || (link_ready && !head_pending));
  assign accept = in_valid && in_ready;
  assign take = accept && need_chunk && take_valid;

  // word into the buffer
  logic [2:0] word_index;
  logic [7:0] word_chunk;

  assign word_index = starting || chunk_full ? 3'd0 : word;
  assign word_chunk = need_chunk ? take_chunk : current_chunk;
  assign write_valid = accept && store_now;
  assign write_chunk = word_chunk;
  assign write_word = word_index;
  assign write_data = in_beat.data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      storing <= 1'b0;
      truncated <= 1'b0;
      chunk_full <= 1'b0;
      word <= '0;
    end else if (accept) begin
      if (starting) begin
        storing <= frame_stored && !ending;
        truncated <= 1'b0;
      end else if (ending) begin
        storing <= 1'b0;
      end else if (out_of_chunks) begin
        truncated <= 1'b1;
      end
      if (store_now) begin
        word <= word_index + 3'd1;
        chunk_full <= word_index == 3'd7;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept && starting) begin
      needs_tail <= in_tail;
      frame_context <= in_context;
      frame_slot <= in_slot;
      frame_instance <= in_instance;
      frame_learn <= in_learn;
    end
    if (take && starting) begin
      head_chunk <= take_chunk;
    end
    if (take && !starting && current_chunk == head_chunk) begin
      head_next <= take_chunk;
    end
    if (take) begin
      current_chunk <= take_chunk;
    end
  end

  // An inner chunk gets its link when the next chunk is taken, the last chunk at the last
  // beat. The head chunk's link carries the error bit, so it follows one cycle later.
  logic [7:0] last_chunk;
  logic single;
  logic frame_error;
  logic [7:0] meta_instance;
  logic meta_learn;
  logic [26:0] last_link;
  logic [26:0] head_link;
  logic [7:0] second_chunk;

  assign second_chunk = !starting && take && current_chunk == head_chunk ? take_chunk : head_next;
  assign last_chunk = store_now ? word_chunk : current_chunk;
  assign single = starting || last_chunk == head_chunk;
  assign frame_error = in_beat.error || (!starting && truncated) || out_of_chunks;
  assign meta_instance = starting ? in_instance : frame_instance;
  assign meta_learn = starting ? in_learn : frame_learn;

  // last byte index of a contiguous keep
  logic [4:0] last_byte;

  always_comb begin
    last_byte = '0;
    for (int i = 0; i < 32; i++) begin
      if (in_beat.keep[i]) begin
        last_byte = 5'(i);
      end
    end
  end

  always_comb begin
    last_link = '0;
    last_link[8] = 1'b1;
    last_link[11:9] = store_now ? word_index : 3'd7;
    last_link[16:12] = store_now ? last_byte : 5'd31;
    if (single) begin
      last_link[17] = frame_error;
      last_link[25:18] = meta_instance;
      last_link[26] = meta_learn;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_pending <= 1'b0;
    end else if (accept && frame_stored && ending && !single) begin
      head_pending <= 1'b1;
    end else if (link_ready) begin
      head_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept && frame_stored && ending) begin
      head_link <= {meta_learn, meta_instance, frame_error, 9'd0, second_chunk};
    end
  end

  // An inner chunk that fills at the last beat takes the second port.
  always_comb begin
    link_first_valid = accept && links_needed;
    link_first_chunk = current_chunk;
    link_first = {19'd0, take_chunk};
    link_second_valid = head_pending;
    link_second_chunk = head_chunk;
    link_second = head_link;
    if (accept && frame_stored && ending) begin
      link_first_chunk = last_chunk;
      link_first = last_link;
      link_second_valid = inner_link;
      link_second_chunk = current_chunk;
      link_second = {19'd0, take_chunk};
    end
  end

  // slot pointer of a buffered frame
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_pending <= 1'b0;
    end else if (accept && starting && in_buffer) begin
      slot_pending <= 1'b1;
    end else if (slot_ready) begin
      slot_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept && starting && in_buffer) begin
      slot_context <= in_context;
      slot_slot <= in_slot;
      slot_chunk <= take_chunk;
    end
  end

  assign slot_valid = slot_pending;

  // The frame closes when its last word has left the write stage and its pointers are
  // out, then settles while the write buffers that held anything drain.
  logic closing_tail;
  logic closing_error;
  logic closing_stored;
  logic [7:0] closing_chunk;
  logic settling;
  logic settle_first;
  logic [7:0] settle_mask;
  logic [7:0] remaining;
  logic closed;
  logic frame_end;
  logic leaving;

  assign frame_end = accept && ending;
  assign leaving = closing && write_ready && !slot_pending && !head_pending;
  assign remaining = (settle_first ? write_pending : settle_mask) & ~write_drained;
  assign closed = settling && remaining == 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      closing <= 1'b0;
      settling <= 1'b0;
      settle_first <= 1'b0;
    end else begin
      if (frame_end) begin
        closing <= 1'b1;
      end else if (leaving) begin
        closing <= 1'b0;
      end
      if (leaving) begin
        settling <= 1'b1;
      end else if (closed) begin
        settling <= 1'b0;
      end
      settle_first <= leaving;
    end
  end

  always_ff @(posedge clk) begin
    settle_mask <= remaining;
  end

  always_ff @(posedge clk) begin
    if (frame_end) begin
      closing_tail <= starting ? in_tail : needs_tail;
      closing_error <= frame_error;
      closing_stored <= frame_stored;
      closing_chunk <= starting ? take_chunk : head_chunk;
      closing_context <= starting ? in_context : frame_context;
      closing_slot <= starting ? in_slot : frame_slot;
    end
  end

  assign tail_valid = closed && closing_tail;
  assign tail_error = closing_error;
  assign tail_chain = closing_stored;
  assign tail_chunk = closing_chunk;
  assign stored = closed && closing_stored;
  assign closing_valid = (closing || settling) && closing_stored;

endmodule
