module pwe_resolver (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       learn_enable,

  input  logic                       access_valid,
  output logic                       access_ready,
  input  pwe_pkg::beat_t             access_beat,
  input  logic [10:0]                access_source,
  input  logic [55:0]                access_destination_key,
  input  logic [55:0]                access_source_key,
  input  logic                       access_destination_group,
  input  logic                       access_source_group,
  input  logic                       access_short,

  input  logic                       network_valid,
  output logic                       network_ready,
  input  pwe_pkg::beat_t             network_beat,
  input  logic [9:0]                 network_pseudowire,
  input  logic [7:0]                 network_instance,
  input  logic                       network_learn,

  output logic                       lookup_valid,
  output logic [55:0]                lookup_key,
  input  logic                       result_hit,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [77:0]                result_entry,
  input  pwe_pkg::tbl_req_t          tbl_req,
  // verilator lint_on UNUSEDSIGNAL
  output logic                       tbl_ack,
  output logic [127:0]               tbl_rdata,

  output logic                       learn_valid,
  output logic [55:0]                learn_key,
  output logic [10:0]                learn_source,

  output logic                       ac_out_valid,
  input  logic                       ac_out_ready,
  output pwe_pkg::beat_t             ac_out_beat,
  output pwe_pkg::descriptor_t       ac_out_descriptor,

  output logic                       pw_out_valid,
  input  logic                       pw_out_ready,
  output pwe_pkg::beat_t             pw_out_beat,
  output pwe_pkg::descriptor_t       pw_out_descriptor,

  output logic [pwe_pkg::EVENTS-1:0] events
);

  localparam int STAGES = 7;

  // network side keys
  logic [55:0] network_destination_key;
  logic [55:0] network_source_key;
  logic        network_destination_group;
  logic        network_source_group;
  logic        network_short;

  pwe_mac_keys u_network_keys (
    .data              (network_beat.data[95:0]),
    .byte_11_kept      (network_beat.keep[11]),
    .instance_number   (network_instance),
    .destination_key   (network_destination_key),
    .source_key        (network_source_key),
    .destination_group (network_destination_group),
    .source_group      (network_source_group),
    .short_frame       (network_short)
  );

  // streams, 0 = access circuits, 1 = pseudowires
  logic                 stream_in_valid [2];
  logic                 stream_in_ready [2];
  pwe_pkg::beat_t       stream_in_beat [2];
  logic [10:0]          stream_in_source [2];
  logic [55:0]          stream_in_destination_key [2];
  logic [55:0]          stream_in_source_key [2];
  logic                 stream_in_destination_group [2];
  logic                 stream_in_source_group [2];
  logic                 stream_in_short [2];
  logic                 stream_in_learn [2];
  logic                 job_valid [2];
  logic [55:0]          job_destination_key [2];
  logic [55:0]          job_source_key [2];
  logic [10:0]          job_source [2];
  logic                 job_destination_group [2];
  logic                 job_source_group [2];
  logic                 job_short [2];
  logic                 job_learn [2];
  logic                 job_pop [2];
  logic                 decision_valid [2];
  logic                 hold_valid [2];
  logic [55:0]          hold_key [2];
  logic [10:0]          hold_source [2];
  logic                 hold_pop [2];
  logic                 out_valid [2];
  logic                 out_ready [2];
  pwe_pkg::beat_t       out_beat [2];
  pwe_pkg::descriptor_t out_descriptor [2];
  logic                 decision_drop;
  logic                 decision_flood;
  logic                 decision_learn;
  pwe_pkg::descriptor_t decision_descriptor;

  assign stream_in_valid[0] = access_valid;
  assign stream_in_beat[0] = access_beat;
  assign stream_in_source[0] = access_source;
  assign stream_in_destination_key[0] = access_destination_key;
  assign stream_in_source_key[0] = access_source_key;
  assign stream_in_destination_group[0] = access_destination_group;
  assign stream_in_source_group[0] = access_source_group;
  assign stream_in_short[0] = access_short;
  assign stream_in_learn[0] = 1'b1;
  assign access_ready = stream_in_ready[0];

  assign stream_in_valid[1] = network_valid;
  assign stream_in_beat[1] = network_beat;
  assign stream_in_source[1] = {1'b1, network_pseudowire};
  assign stream_in_destination_key[1] = network_destination_key;
  assign stream_in_source_key[1] = network_source_key;
  assign stream_in_destination_group[1] = network_destination_group;
  assign stream_in_source_group[1] = network_source_group;
  assign stream_in_short[1] = network_short;
  assign stream_in_learn[1] = network_learn;
  assign network_ready = stream_in_ready[1];

  assign ac_out_valid = out_valid[0];
  assign ac_out_beat = out_beat[0];
  assign ac_out_descriptor = out_descriptor[0];
  assign out_ready[0] = ac_out_ready;
  assign pw_out_valid = out_valid[1];
  assign pw_out_beat = out_beat[1];
  assign pw_out_descriptor = out_descriptor[1];
  assign out_ready[1] = pw_out_ready;

  for (genvar s = 0; s < 2; s++) begin : g_stream
    pwe_resolver_stream u_stream (
      .clk                   (clk),
      .rst_n                 (rst_n),
      .scan_en               (scan_en),
      .in_valid              (stream_in_valid[s]),
      .in_ready              (stream_in_ready[s]),
      .in_beat               (stream_in_beat[s]),
      .in_source             (stream_in_source[s]),
      .in_destination_key    (stream_in_destination_key[s]),
      .in_source_key         (stream_in_source_key[s]),
      .in_destination_group  (stream_in_destination_group[s]),
      .in_source_group       (stream_in_source_group[s]),
      .in_short              (stream_in_short[s]),
      .in_learn              (stream_in_learn[s]),
      .job_valid             (job_valid[s]),
      .job_destination_key   (job_destination_key[s]),
      .job_source_key        (job_source_key[s]),
      .job_source            (job_source[s]),
      .job_destination_group (job_destination_group[s]),
      .job_source_group      (job_source_group[s]),
      .job_short             (job_short[s]),
      .job_learn             (job_learn[s]),
      .job_pop               (job_pop[s]),
      .decision_valid        (decision_valid[s]),
      .decision_drop         (decision_drop),
      .decision_descriptor   (decision_descriptor),
      .decision_learn        (decision_learn),
      .decision_key          (result_entry[77:22]),
      .learn_valid           (hold_valid[s]),
      .learn_key             (hold_key[s]),
      .learn_source          (hold_source[s]),
      .learn_pop             (hold_pop[s]),
      .out_valid             (out_valid[s]),
      .out_ready             (out_ready[s]),
      .out_beat              (out_beat[s]),
      .out_descriptor        (out_descriptor[s])
    );
  end

  // lookup slot: destination then source key of one frame
  logic second;
  logic granted;
  logic favour_network;
  logic grant;
  logic choice;

  assign grant = ~second & (job_valid[0] | job_valid[1]);
  assign choice = job_valid[1] & (~job_valid[0] | favour_network);
  assign job_pop[0] = second & ~granted;
  assign job_pop[1] = second & granted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second <= 1'b0;
      lookup_valid <= 1'b0;
      favour_network <= 1'b0;
    end else begin
      second <= grant;
      lookup_valid <= grant | second;
      if (grant) begin
        favour_network <= ~choice;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      granted <= choice;
      lookup_key <= job_destination_key[choice];
    end else if (second) begin
      lookup_key <= job_source_key[granted];
    end
  end

  // frame pipeline beside the lookups, stage k is k cycles after the destination key
  logic [STAGES-2:0] stage_valid;
  logic              stage_stream [STAGES];
  logic [10:0]       stage_source [STAGES];
  logic [7:0]        stage_instance [STAGES];
  logic [3:0]        stage_flags [STAGES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-3:0], grant};
    end
  end

  always_ff @(posedge clk) begin
    stage_stream[0] <= choice;
    stage_source[0] <= job_source[choice];
    stage_instance[0] <= job_destination_key[choice][55:48];
    stage_flags[0] <= {job_destination_group[choice], job_source_group[choice], job_short[choice], job_learn[choice]};
    for (int k = 1; k < STAGES; k++) begin
      stage_stream[k] <= stage_stream[k-1];
      stage_source[k] <= stage_source[k-1];
      stage_instance[k] <= stage_instance[k-1];
      stage_flags[k] <= stage_flags[k-1];
    end
  end

  // table access for ids 4 and 5
  logic        access_armed;
  logic        access_busy;
  logic        access_flood;
  logic        access_go;
  logic        access_read_wait;
  logic        access_read_done;
  logic        instance_free;
  logic        flood_free;

  assign instance_free = ~stage_valid[1];
  assign flood_free = ~stage_valid[3];
  assign access_go = access_busy & (access_flood ? flood_free : instance_free);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_armed <= 1'b1;
      access_busy <= 1'b0;
      access_read_wait <= 1'b0;
      access_read_done <= 1'b0;
      tbl_ack <= 1'b0;
    end else begin
      tbl_ack <= (access_go & tbl_req.write) | access_read_done;
      access_read_wait <= access_go & ~tbl_req.write;
      access_read_done <= access_read_wait;
      if (access_go) begin
        access_busy <= 1'b0;
      end else if (!access_busy && access_armed && tbl_req.valid && (tbl_req.table_id == pwe_pkg::TBL_INSTANCE || tbl_req.table_id == pwe_pkg::TBL_FLOOD)) begin
        access_busy <= 1'b1;
        access_armed <= 1'b0;
      end else if (!tbl_req.valid) begin
        access_armed <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!access_busy) begin
      access_flood <= tbl_req.table_id == pwe_pkg::TBL_FLOOD;
    end
  end

  // instance table, read one cycle after the destination key
  logic        instance_ce;
  logic        instance_we;
  logic [7:0]  instance_address;
  logic [67:0] instance_rdata;
  logic [67:0] instance_word;

  assign instance_ce = stage_valid[1] | (access_go & ~access_flood);
  assign instance_we = ~stage_valid[1] & tbl_req.write;
  assign instance_address = stage_valid[1] ? stage_instance[1] : tbl_req.index[7:0];

  for (genvar i = 0; i < 2; i++) begin : g_instance
    pwe_sram_256x34 u_sram (
      .clk   (clk),
      .ce    (instance_ce),
      .we    (instance_we),
      .addr  (instance_address),
      .wdata (tbl_req.wdata[34*i+:34]),
      .rdata (instance_rdata[34*i+:34])
    );
  end

  always_ff @(posedge clk) begin
    instance_word <= instance_rdata;
  end

  // flood members of the instance's flood list
  logic        flood_ce;
  logic        flood_we;
  logic [7:0]  flood_address;
  logic [63:0] flood_rdata;
  logic [63:0] flood_word;

  assign flood_ce = stage_valid[3] | (access_go & access_flood);
  assign flood_we = ~stage_valid[3] & tbl_req.write;
  assign flood_address = stage_valid[3] ? instance_word[10:3] : tbl_req.index[7:0];

  for (genvar i = 0; i < 2; i++) begin : g_flood
    pwe_sram_256x32 u_sram (
      .clk   (clk),
      .ce    (flood_ce),
      .we    (flood_we),
      .addr  (flood_address),
      .wdata (tbl_req.wdata[32*i+:32]),
      .rdata (flood_rdata[32*i+:32])
    );
  end

  always_ff @(posedge clk) begin
    flood_word <= flood_rdata;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tbl_rdata <= '0;
    end else if (access_read_done) begin
      tbl_rdata <= access_flood ? {64'b0, flood_word} : {60'b0, instance_word};
    end else begin
      tbl_rdata <= '0;
    end
  end

  // forwarding destination, five cycles after the destination key
  logic [32:0] instance_fields [4:5];
  logic [10:0] instance_control;
  logic [10:0] lookup_destination;
  logic [10:0] destination;
  logic        known;
  logic        members;

  assign lookup_destination = result_hit ? result_entry[14:4] : 11'd0;

  always_ff @(posedge clk) begin
    instance_fields[4] <= {instance_word[55:34], instance_word[10:0]};
    instance_fields[5] <= instance_fields[4];
    instance_control <= instance_fields[5][10:0];
    if (instance_fields[5][2]) begin
      destination <= stage_stream[5] ? instance_fields[5][32:22] : instance_fields[5][21:11];
    end else begin
      destination <= lookup_destination;
    end
    known <= instance_fields[5][2] | (result_hit & ~stage_flags[5][3] & ~stage_flags[5][1]);
    members <= stage_stream[5] ? |flood_word[31:0] : |flood_word;
  end

  // decision, six cycles after the destination key
  logic decide;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decision_valid[0] <= 1'b0;
      decision_valid[1] <= 1'b0;
    end else begin
      decision_valid[0] <= stage_valid[5] & ~stage_stream[5];
      decision_valid[1] <= stage_valid[5] & stage_stream[5];
    end
  end

  assign decide = decision_valid[0] | decision_valid[1];

  pwe_resolver_decision u_decision (
    .from_pseudowire   (stage_stream[6]),
    .source            (stage_source[6]),
    .instance_number   (stage_instance[6]),
    .source_group      (stage_flags[6][2]),
    .short_frame       (stage_flags[6][1]),
    .learn_allowed     (stage_flags[6][0]),
    .learn_enable      (learn_enable),
    .instance_valid    (instance_control[0]),
    .instance_learn    (instance_control[1]),
    .point_to_point    (instance_control[2]),
    .flood_list        (instance_control[10:3]),
    .destination       (destination),
    .known             (known),
    .members           (members),
    .source_hit        (result_hit),
    .source_entry      (result_entry[14:4]),
    .source_age        (result_entry[3:2]),
    .source_static     (result_entry[1]),
    .drop              (decision_drop),
    .flood             (decision_flood),
    .descriptor        (decision_descriptor),
    .learn             (decision_learn)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events <= '0;
    end else begin
      events <= '0;
      events[pwe_pkg::EV_RESOLVER_UNICAST] <= decide & ~decision_drop & ~decision_flood;
      events[pwe_pkg::EV_RESOLVER_FLOOD] <= decide & ~decision_drop & decision_flood;
    end
  end

  // learn pushes, one stream a cycle
  logic learn_choice;
  logic favour_access;

  assign learn_choice = hold_valid[1] & (~hold_valid[0] | ~favour_access);
  assign hold_pop[0] = hold_valid[0] & ~learn_choice;
  assign hold_pop[1] = hold_valid[1] & learn_choice;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      learn_valid <= 1'b0;
      favour_access <= 1'b0;
    end else begin
      learn_valid <= hold_valid[0] | hold_valid[1];
      if (hold_valid[0] && hold_valid[1]) begin
        favour_access <= learn_choice;
      end
    end
  end

  always_ff @(posedge clk) begin
    learn_key <= hold_key[learn_choice];
    learn_source <= hold_source[learn_choice];
  end

endmodule
