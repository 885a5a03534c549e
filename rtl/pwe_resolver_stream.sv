module pwe_resolver_stream (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 in_valid,
  output logic                 in_ready,
  input  pwe_pkg::beat_t       in_beat,
  input  logic [10:0]          in_source,
  input  logic [55:0]          in_destination_key,
  input  logic [55:0]          in_source_key,
  input  logic                 in_destination_group,
  input  logic                 in_source_group,
  input  logic                 in_short,
  input  logic                 in_learn,

  output logic                 job_valid,
  output logic [55:0]          job_destination_key,
  output logic [55:0]          job_source_key,
  output logic [10:0]          job_source,
  output logic                 job_destination_group,
  output logic                 job_source_group,
  output logic                 job_short,
  output logic                 job_learn,
  input  logic                 job_pop,

  input  logic                 decision_valid,
  input  logic                 decision_drop,
  input  pwe_pkg::descriptor_t decision_descriptor,
  input  logic                 decision_learn,
  input  logic [55:0]          decision_key,

  output logic                 learn_valid,
  output logic [55:0]          learn_key,
  output logic [10:0]          learn_source,
  input  logic                 learn_pop,

  output logic                 out_valid,
  input  logic                 out_ready,
  output pwe_pkg::beat_t       out_beat,
  output pwe_pkg::descriptor_t out_descriptor
);

  localparam int BEATS = 12;
  localparam int FRAMES = 4;
  localparam int DATA_BITS = $bits(pwe_pkg::beat_t);

  // input side
  logic       accept;
  logic       accept_first;
  logic       accept_last;
  logic       beats_full_next;
  logic       slots_full_next;
  logic       jobs_full_next;
  logic [FRAMES-1:0] slot_busy;
  logic [1:0] allocate_slot;
  logic [1:0] input_slot;
  logic [1:0] last_slot;
  logic       release_slot;

  assign accept = in_valid & in_ready;
  assign accept_first = accept & in_beat.first;
  assign accept_last = accept & in_beat.last;
  assign last_slot = in_beat.first ? allocate_slot : input_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocate_slot <= '0;
      input_slot <= '0;
    end else if (accept_first) begin
      allocate_slot <= allocate_slot + 2'd1;
      input_slot <= allocate_slot;
    end
  end

  // ready is a register that ignores this cycle's pop, so it can fall one cycle early when the
  // buffer fills; this keeps the output handshake out of the upstream ready path
  logic [BEATS-1:0]  write_select_next;
  logic [FRAMES-1:0] allocate_select;
  logic [FRAMES-1:0] slot_busy_next;
  logic [1:0]        allocate_next;

  assign write_select_next = accept ? {write_select[BEATS-2:0], write_select[BEATS-1]} : write_select;
  assign beats_full_next = |((entry_busy | (write_select & {BEATS{accept}})) & write_select_next);
  assign allocate_select = FRAMES'(1) << allocate_slot;
  assign slot_busy_next = slot_busy | (allocate_select & {FRAMES{accept_first}});
  assign allocate_next = allocate_slot + 2'(accept_first);
  assign slots_full_next = slot_busy_next[allocate_next];
  assign jobs_full_next = job_tail_valid | (accept_first & job_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= ~beats_full_next & ~slots_full_next & ~jobs_full_next;
    end
  end

  // lookup jobs, the head entry read directly
  logic        job_tail_valid;
  logic [55:0] job_tail_destination_key;
  logic [55:0] job_tail_source_key;
  logic [10:0] job_tail_source;
  logic [3:0]  job_tail_flags;
  logic        job_head_load;
  logic        job_head_from_tail;

  assign job_head_from_tail = job_pop & job_tail_valid;
  assign job_head_load = job_head_from_tail | (accept_first & (~job_valid | job_pop));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_valid <= 1'b0;
      job_tail_valid <= 1'b0;
    end else begin
      if (job_head_load) begin
        job_valid <= 1'b1;
      end else if (job_pop) begin
        job_valid <= 1'b0;
      end
      job_tail_valid <= ~job_pop & (job_tail_valid | (accept_first & job_valid));
    end
  end

  always_ff @(posedge clk) begin
    if (job_head_from_tail) begin
      job_destination_key <= job_tail_destination_key;
      job_source_key <= job_tail_source_key;
      job_source <= job_tail_source;
      {job_destination_group, job_source_group, job_short, job_learn} <= job_tail_flags;
    end else if (job_head_load) begin
      job_destination_key <= in_destination_key;
      job_source_key <= in_source_key;
      job_source <= in_source;
      {job_destination_group, job_source_group, job_short, job_learn} <= {in_destination_group, in_source_group, in_short, in_learn};
    end
    if (accept_first) begin
      job_tail_destination_key <= in_destination_key;
      job_tail_source_key <= in_source_key;
      job_tail_source <= in_source;
      job_tail_flags <= {in_destination_group, in_source_group, in_short, in_learn};
    end
  end

  // frame slots
  logic [FRAMES-1:0]    slot_go;
  logic [FRAMES-1:0]    slot_dropped;
  logic [FRAMES-1:0]    slot_ended;
  logic [FRAMES-1:0]    slot_error;
  pwe_pkg::descriptor_t slot_descriptor [FRAMES];
  logic [FRAMES-1:0]    decide_select;
  logic [FRAMES-1:0]    head_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_busy <= '0;
      slot_go <= '0;
      slot_dropped <= '0;
      slot_ended <= '0;
      decide_select <= FRAMES'(1);
      head_select <= FRAMES'(1);
    end else begin
      if (accept_first) begin
        slot_busy[allocate_slot] <= 1'b1;
        slot_ended[allocate_slot] <= 1'b0;
      end
      if (accept_last) begin
        slot_ended[last_slot] <= 1'b1;
      end
      if (decision_valid) begin
        for (int i = 0; i < FRAMES; i++) begin
          if (decide_select[i]) begin
            slot_go[i] <= ~decision_drop;
            slot_dropped[i] <= decision_drop;
          end
        end
        decide_select <= {decide_select[FRAMES-2:0], decide_select[FRAMES-1]};
      end
      if (release_slot) begin
        for (int i = 0; i < FRAMES; i++) begin
          if (head_select[i]) begin
            slot_busy[i] <= 1'b0;
            slot_go[i] <= 1'b0;
            slot_dropped[i] <= 1'b0;
          end
        end
        head_select <= {head_select[FRAMES-2:0], head_select[FRAMES-1]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept_last) begin
      slot_error[last_slot] <= in_beat.error;
    end
    if (decision_valid) begin
      for (int i = 0; i < FRAMES; i++) begin
        if (decide_select[i]) begin
          slot_descriptor[i] <= decision_descriptor;
        end
      end
    end
  end

  // learn holding register, released by a good last beat
  logic        hold_valid;
  logic [FRAMES-1:0] hold_select;
  logic        hold_error;
  logic        hold_ended;
  logic        hold_discard;

  assign hold_ended = hold_valid & |(slot_ended & hold_select);
  assign hold_error = |(slot_error & hold_select);
  assign hold_discard = hold_ended & hold_error;
  assign learn_valid = hold_ended & ~hold_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else if (decision_valid && decision_learn) begin
      hold_valid <= 1'b1;
    end else if (learn_pop || hold_discard) begin
      hold_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (decision_valid && decision_learn) begin
      hold_select <= decide_select;
      learn_key <= decision_key;
      learn_source <= decision_descriptor.source;
    end
  end

  // beat buffer, one clock gate per entry, one-hot pointers
  pwe_pkg::beat_t    head_beat;
  logic [BEATS-1:0]  write_select;
  logic [BEATS-1:0]  read_select;
  logic [BEATS-1:0]  entry_busy;
  logic [BEATS-1:0]  entry_first;
  logic [BEATS-1:0]  entry_last;
  logic [DATA_BITS-1:0] entry_data [BEATS];
  logic              pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= BEATS'(1);
      read_select <= BEATS'(1);
      entry_busy <= '0;
    end else begin
      for (int i = 0; i < BEATS; i++) begin
        if (accept && write_select[i]) begin
          entry_busy[i] <= 1'b1;
        end else if (pop && read_select[i]) begin
          entry_busy[i] <= 1'b0;
        end
      end
      if (accept) begin
        write_select <= {write_select[BEATS-2:0], write_select[BEATS-1]};
      end
      if (pop) begin
        read_select <= {read_select[BEATS-2:0], read_select[BEATS-1]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < BEATS; i++) begin
      if (accept && write_select[i]) begin
        entry_first[i] <= in_beat.first;
        entry_last[i] <= in_beat.last;
      end
    end
  end

  for (genvar i = 0; i < BEATS; i++) begin : g_beat
    logic           write;
    logic           beat_clock;
    pwe_pkg::beat_t entry;

    assign write = accept & write_select[i];

    pwe_clock_gate u_gate (
      .clk         (clk),
      .enable      (write),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .gclk        (beat_clock)
    );

    // the gate is the load enable, so the entry has no hold multiplexer
    always_ff @(posedge beat_clock) begin
      entry <= in_beat;
    end

    assign entry_data[i] = entry;
  end

  always_comb begin
    head_beat = '0;
    for (int i = 0; i < BEATS; i++) begin
      head_beat = head_beat | (entry_data[i] & {DATA_BITS{read_select[i]}});
    end
  end

  // output side
  logic                 head_present;
  logic                 head_first;
  logic                 head_last;
  logic                 head_drop;
  logic                 discarding;
  logic                 discard;
  pwe_pkg::descriptor_t frame_descriptor;
  pwe_pkg::descriptor_t head_descriptor;

  assign out_beat = head_beat;
  assign head_present = |(entry_busy & read_select);
  assign head_first = |(entry_first & read_select);
  assign head_last = |(entry_last & read_select);
  assign head_drop = head_first & |(slot_dropped & head_select);
  assign out_valid = head_present & ~discarding & (~head_first | |(slot_go & head_select));
  assign discard = head_present & (discarding | head_drop);
  assign pop = (out_valid & out_ready) | discard;
  assign release_slot = pop & head_first;
  assign out_descriptor = head_first ? head_descriptor : frame_descriptor;

  always_comb begin
    head_descriptor = '0;
    for (int i = 0; i < FRAMES; i++) begin
      head_descriptor = head_descriptor | (slot_descriptor[i] & {$bits(pwe_pkg::descriptor_t){head_select[i]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discarding <= 1'b0;
    end else if (discard) begin
      discarding <= ~head_last;
    end
  end

  always_ff @(posedge clk) begin
    if (release_slot) begin
      frame_descriptor <= head_descriptor;
    end
  end

endmodule
