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
  localparam int JOBS = 2;

  // input side
  logic       accept;
  logic       accept_first;
  logic       accept_last;
  logic [3:0] beat_count;
  logic [2:0] frame_count;
  logic       job_space;
  logic [1:0] allocate_slot;
  logic [1:0] input_slot;
  logic [1:0] last_slot;
  logic       release_slot;

  assign in_ready = (beat_count != 4'(BEATS)) & (frame_count != 3'(FRAMES)) & job_space;
  assign accept = in_valid & in_ready;
  assign accept_first = accept & in_beat.first;
  assign accept_last = accept & in_beat.last;
  assign last_slot = in_beat.first ? allocate_slot : input_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocate_slot <= '0;
      input_slot <= '0;
      frame_count <= '0;
    end else begin
      if (accept_first) begin
        allocate_slot <= allocate_slot + 2'd1;
        input_slot <= allocate_slot;
      end
      frame_count <= frame_count + 3'(accept_first) - 3'(release_slot);
    end
  end

  // lookup jobs
  logic [55:0] job_destination_keys [JOBS];
  logic [55:0] job_source_keys [JOBS];
  logic [10:0] job_sources [JOBS];
  logic [3:0]  job_flags [JOBS];
  logic [JOBS-1:0] job_full;
  logic        job_write;
  logic        job_read;

  assign job_space = ~job_full[job_write];
  assign job_valid = job_full[job_read];
  assign job_destination_key = job_destination_keys[job_read];
  assign job_source_key = job_source_keys[job_read];
  assign job_source = job_sources[job_read];
  assign {job_destination_group, job_source_group, job_short, job_learn} = job_flags[job_read];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_full <= '0;
      job_write <= 1'b0;
      job_read <= 1'b0;
    end else begin
      if (accept_first) begin
        job_full[job_write] <= 1'b1;
        job_write <= ~job_write;
      end
      if (job_pop) begin
        job_full[job_read] <= 1'b0;
        job_read <= ~job_read;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept_first) begin
      job_destination_keys[job_write] <= in_destination_key;
      job_source_keys[job_write] <= in_source_key;
      job_sources[job_write] <= in_source;
      job_flags[job_write] <= {in_destination_group, in_source_group, in_short, in_learn};
    end
  end

  // frame slots
  logic [FRAMES-1:0]    slot_decided;
  logic [FRAMES-1:0]    slot_drop;
  logic [FRAMES-1:0]    slot_ended;
  logic [FRAMES-1:0]    slot_error;
  pwe_pkg::descriptor_t slot_descriptor [FRAMES];
  logic [1:0]           decide_slot;
  logic [1:0]           head_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_decided <= '0;
      slot_ended <= '0;
      decide_slot <= '0;
      head_slot <= '0;
    end else begin
      if (accept_first) begin
        slot_ended[allocate_slot] <= 1'b0;
      end
      if (accept_last) begin
        slot_ended[last_slot] <= 1'b1;
      end
      if (decision_valid) begin
        slot_decided[decide_slot] <= 1'b1;
        decide_slot <= decide_slot + 2'd1;
      end
      if (release_slot) begin
        slot_decided[head_slot] <= 1'b0;
        head_slot <= head_slot + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept_last) begin
      slot_error[last_slot] <= in_beat.error;
    end
    if (decision_valid) begin
      slot_drop[decide_slot] <= decision_drop;
      slot_descriptor[decide_slot] <= decision_descriptor;
    end
  end

  // learn holding register, released by a good last beat
  logic        hold_valid;
  logic [1:0]  hold_slot;
  logic        hold_ended;
  logic        hold_discard;

  assign hold_ended = hold_valid & slot_ended[hold_slot];
  assign hold_discard = hold_ended & slot_error[hold_slot];
  assign learn_valid = hold_ended & ~slot_error[hold_slot];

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
      hold_slot <= decide_slot;
      learn_key <= decision_key;
      learn_source <= decision_descriptor.source;
    end
  end

  // beat buffer, one clock gate per entry
  pwe_pkg::beat_t beats [BEATS];
  logic [3:0] write_pointer;
  logic [3:0] read_pointer;
  logic       pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      beat_count <= '0;
    end else begin
      if (accept) begin
        write_pointer <= write_pointer == 4'(BEATS - 1) ? 4'd0 : write_pointer + 4'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer == 4'(BEATS - 1) ? 4'd0 : read_pointer + 4'd1;
      end
      beat_count <= beat_count + 4'(accept) - 4'(pop);
    end
  end

  for (genvar i = 0; i < BEATS; i++) begin : g_beat
    logic           write;
    logic           beat_clock;
    pwe_pkg::beat_t entry;

    assign write = accept & (write_pointer == 4'(i));

    pwe_clock_gate u_gate (
      .clk         (clk),
      .enable      (write),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .gclk        (beat_clock)
    );

    always_ff @(posedge beat_clock) begin
      if (write) begin
        entry <= in_beat;
      end
    end

    assign beats[i] = entry;
  end

  // output side
  logic                 head_present;
  logic                 head_first;
  logic                 head_drop;
  logic                 discarding;
  logic                 discard;
  pwe_pkg::descriptor_t frame_descriptor;

  assign out_beat = beats[read_pointer];
  assign head_present = beat_count != 4'd0;
  assign head_first = out_beat.first;
  assign head_drop = head_first & slot_decided[head_slot] & slot_drop[head_slot];
  assign out_valid = head_present & ~discarding & (~head_first | (slot_decided[head_slot] & ~slot_drop[head_slot]));
  assign discard = head_present & (discarding | head_drop);
  assign pop = (out_valid & out_ready) | discard;
  assign release_slot = pop & head_first;
  assign out_descriptor = head_first ? slot_descriptor[head_slot] : frame_descriptor;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discarding <= 1'b0;
    end else if (discard) begin
      discarding <= ~out_beat.last;
    end
  end

  always_ff @(posedge clk) begin
    if (release_slot) begin
      frame_descriptor <= slot_descriptor[head_slot];
    end
  end

endmodule
