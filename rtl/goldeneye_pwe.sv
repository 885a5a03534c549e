module goldeneye_pwe #(
  parameter int REORDER_CONTEXTS = 33
) (
  input logic clk,
  input logic rst_n,
  input logic pclk,
  input logic presetn,

  // test
  input logic scan_en,
  input logic test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input logic [15:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0] scan_out,

  // access circuits in
  input logic [255:0] acc_in_tdata,
  input logic [31:0] acc_in_tkeep,
  input logic acc_in_tlast,
  input logic [19:0] acc_in_tuser,
  input logic acc_in_tvalid,
  output logic acc_in_tready,

  // network in
  input logic [255:0] net_in_tdata,
  input logic [31:0] net_in_tkeep,
  input logic net_in_tlast,
  input logic [1:0] net_in_tuser,
  input logic net_in_tvalid,
  output logic net_in_tready,

  // network out
  output logic [255:0] net_out_tdata,
  output logic [31:0] net_out_tkeep,
  output logic net_out_tlast,
  output logic [1:0] net_out_tuser,
  output logic net_out_tvalid,
  input logic net_out_tready,

  // traffic manager in
  input logic [255:0] tm_in_tdata,
  input logic [31:0] tm_in_tkeep,
  input logic tm_in_tlast,
  input logic [25:0] tm_in_tuser,
  input logic tm_in_tvalid,
  output logic tm_in_tready,

  // traffic manager out, frames from access circuits
  output logic [255:0] tm_ac_out_tdata,
  output logic [31:0] tm_ac_out_tkeep,
  output logic tm_ac_out_tlast,
  output logic [41:0] tm_ac_out_tuser,
  output logic tm_ac_out_tvalid,
  input logic tm_ac_out_tready,

  // traffic manager out, frames from pseudowires
  output logic [255:0] tm_pw_out_tdata,
  output logic [31:0] tm_pw_out_tkeep,
  output logic tm_pw_out_tlast,
  output logic [41:0] tm_pw_out_tuser,
  output logic tm_pw_out_tvalid,
  input logic tm_pw_out_tready,

  // apb
  input logic [15:0] apb_paddr,
  input logic apb_psel,
  input logic apb_penable,
  input logic apb_pwrite,
  input logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr
);

  import pwe_pkg::beat_t;
  import pwe_pkg::descriptor_t;
  import pwe_pkg::cfg_t;
  import pwe_pkg::tbl_req_t;

  localparam int EVENTS = pwe_pkg::EVENTS;

  // input numbering for the edge filters
  localparam int ACC = 0;
  localparam int NET = 1;
  localparam int TM = 2;

  logic rst_sync_n;
  logic rst_next_n;
  logic presetn_sync_n;
  logic sweep_done;
  logic block_ready;
  cfg_t cfg;
  tbl_req_t tbl_req;

  // scan chains are stitched in layout
  assign scan_out = '0;

  // resets
  pwe_reset_sync u_rst_sync (
    .clk(clk),
    .rst_in_n(rst_n),
    .test_mode(test_mode),
    .rst_out_n(rst_sync_n),
    .rst_next_n(rst_next_n)
  );

  pwe_reset_sync u_preset_sync (
    .clk(pclk),
    .rst_in_n(presetn),
    .test_mode(test_mode),
    .rst_out_n(presetn_sync_n),
    // verilator lint_off PINCONNECTEMPTY
    .rst_next_n()
    // verilator lint_on PINCONNECTEMPTY
  );

  // ready level for the control plane, low through the reset and the table sweep
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      block_ready <= 1'b0;
    end else begin
      block_ready <= sweep_done;
    end
  end

  // input skids, held empty until the sweep is done
  logic edge_enable;
  logic [2:0] skid_in_ready;
  logic [2:0] edge_valid;
  logic [2:0] edge_ready;
  beat_t edge_beat [3];
  logic [19:0] acc_user;
  logic [25:0] tm_user;

  pwe_skid #(
    .WIDTH(256 + 32 + 1 + 20)
  ) u_acc_skid (
    .clk(clk),
    .rst_n(edge_enable),
    .in_valid(acc_in_tvalid),
    .in_ready(skid_in_ready[ACC]),
    .in_data({acc_in_tdata, acc_in_tkeep, acc_in_tlast, acc_in_tuser}),
    .out_valid(edge_valid[ACC]),
    .out_ready(edge_ready[ACC]),
    .out_data({edge_beat[ACC].data, edge_beat[ACC].keep, edge_beat[ACC].last, acc_user})
  );

  pwe_skid #(
    .WIDTH(256 + 32 + 1 + 2)
  ) u_net_in_skid (
    .clk(clk),
    .rst_n(edge_enable),
    .in_valid(net_in_tvalid),
    .in_ready(skid_in_ready[NET]),
    .in_data({net_in_tdata, net_in_tkeep, net_in_tlast, net_in_tuser}),
    .out_valid(edge_valid[NET]),
    .out_ready(edge_ready[NET]),
    .out_data({edge_beat[NET].data, edge_beat[NET].keep, edge_beat[NET].last, edge_beat[NET].error, edge_beat[NET].first})
  );

  pwe_skid #(
    .WIDTH(256 + 32 + 1 + 26)
  ) u_tm_in_skid (
    .clk(clk),
    .rst_n(edge_enable),
    .in_valid(tm_in_tvalid),
    .in_ready(skid_in_ready[TM]),
    .in_data({tm_in_tdata, tm_in_tkeep, tm_in_tlast, tm_in_tuser}),
    .out_valid(edge_valid[TM]),
    .out_ready(edge_ready[TM]),
    .out_data({edge_beat[TM].data, edge_beat[TM].keep, edge_beat[TM].last, tm_user})
  );

  assign edge_enable = rst_sync_n & sweep_done;

  assign edge_beat[ACC].first = acc_user[0];
  assign edge_beat[ACC].error = acc_user[1];
  assign edge_beat[TM].first = tm_user[0];
  assign edge_beat[TM].error = tm_user[1];

  // port ready registers
  logic [2:0] port_valid;
  logic [2:0] port_ready;

  assign port_valid = {tm_in_tvalid, net_in_tvalid, acc_in_tvalid};

  // These flops repeat the skid's own ready flop with the reset level of the coming edge folded in, so
  // tready is low in every cycle the domain is in reset and no gate sits between the flop and the port.
  for (genvar i = 0; i < 3; i++) begin : g_ready
    always_ff @(posedge clk) begin
      port_ready[i] <= edge_enable & rst_next_n & (edge_ready[i] | ~edge_valid[i] | (skid_in_ready[i] & ~port_valid[i]));
    end
  end

  assign acc_in_tready = port_ready[ACC];
  assign net_in_tready = port_ready[NET];
  assign tm_in_tready = port_ready[TM];

  // whole-frame filters behind the input skids
  logic [2:0] unit_valid;
  logic [2:0] unit_ready;
  logic [2:0] disabled_drop;

  for (genvar i = 0; i < 3; i++) begin : g_filter
    logic forward_enable;
    logic frame_pass;
    logic beat_pass;
    logic take;
    logic first_waiting;

    // frame_pass is low after reset and after a last beat, so stray beats are discarded until a first beat
    assign beat_pass = edge_beat[i].first ? forward_enable : frame_pass;
    assign unit_valid[i] = edge_valid[i] & beat_pass;
    assign edge_ready[i] = unit_ready[i] | ~beat_pass;
    assign take = edge_valid[i] & edge_ready[i];

    // the enable copy holds while a first beat waits, so a stalled unit never sees its valid withdrawn
    assign first_waiting = edge_valid[i] & edge_beat[i].first & ~edge_ready[i];

    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        forward_enable <= 1'b0;
        frame_pass <= 1'b0;
        disabled_drop[i] <= 1'b0;
      end else begin
        if (!first_waiting) begin
          forward_enable <= cfg.forward_enable;
        end
        if (take) begin
          frame_pass <= beat_pass & ~edge_beat[i].last;
        end
        disabled_drop[i] <= take & edge_beat[i].first & ~forward_enable;
      end
    end
  end

  // events
  logic [EVENTS-1:0] edge_events;
  logic [EVENTS-1:0] decap_events;
  logic [EVENTS-1:0] reorder_events;
  logic [EVENTS-1:0] access_events;
  logic [EVENTS-1:0] resolver_events;
  logic [EVENTS-1:0] learn_events;
  logic [EVENTS-1:0] encap_events;
  logic [EVENTS-1:0] events;

  always_comb begin
    edge_events = '0;
    edge_events[pwe_pkg::EV_ACC_DISABLED_DROP] = disabled_drop[ACC];
    edge_events[pwe_pkg::EV_NET_DISABLED_DROP] = disabled_drop[NET];
    edge_events[pwe_pkg::EV_TM_DISABLED_DROP] = disabled_drop[TM];
  end

  assign events = edge_events | decap_events | reorder_events | access_events | resolver_events | learn_events | encap_events;

  // table answers
  logic reorder_tbl_ack;
  logic encap_tbl_ack;
  logic resolver_tbl_ack;
  logic learn_tbl_ack;
  logic [127:0] reorder_tbl_rdata;
  logic [127:0] encap_tbl_rdata;
  logic [127:0] resolver_tbl_rdata;
  logic [127:0] learn_tbl_rdata;
  logic tbl_ack;
  logic [127:0] tbl_rdata;

  assign tbl_ack = reorder_tbl_ack | encap_tbl_ack | resolver_tbl_ack | learn_tbl_ack;
  assign tbl_rdata = reorder_tbl_rdata | encap_tbl_rdata | resolver_tbl_rdata | learn_tbl_rdata;

  // network receive
  logic decap_valid;
  logic decap_ready;
  beat_t decap_beat;
  logic head_valid;
  logic head_ready;
  logic head_header_ok;
  logic head_short;
  logic head_short_word;
  logic head_label_ok;
  logic [5:0] head_length;
  logic [3:0] head_nibble;
  logic [15:0] head_number;
  logic [9:0] head_pseudowire;
  logic fetch_valid;
  logic [9:0] fetch_pseudowire;
  logic [63:0] fetched_word;
  logic store_valid;
  logic [9:0] store_pseudowire;
  logic [63:0] store_word;
  logic header_verdict_valid;
  logic [1:0] header_verdict_reason;
  logic [5:0] header_verdict_length;
  logic [2:0] header_verdict_count;

  pwe_decap u_decap (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .label_base(cfg.label_base),
    .in_valid(unit_valid[NET]),
    .in_ready(unit_ready[NET]),
    .in_beat(edge_beat[NET]),
    .out_valid(decap_valid),
    .out_ready(decap_ready),
    .out_beat(decap_beat),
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
    .events(decap_events)
  );

  // reorder
  logic network_valid;
  logic network_ready;
  beat_t network_beat;
  logic [9:0] network_pseudowire;
  logic [7:0] network_instance;
  logic network_learn;

  pwe_reorder #(
    .CONTEXTS(REORDER_CONTEXTS)
  ) u_reorder (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .reorder_timeout(cfg.reorder_timeout),
    .in_valid(decap_valid),
    .in_ready(decap_ready),
    .in_beat(decap_beat),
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
    .out_valid(network_valid),
    .out_ready(network_ready),
    .out_beat(network_beat),
    .out_pseudowire(network_pseudowire),
    .out_instance(network_instance),
    .out_learn(network_learn),
    .tbl_req(tbl_req),
    .tbl_ack(reorder_tbl_ack),
    .tbl_rdata(reorder_tbl_rdata),
    .events(reorder_events)
  );

  // access receive
  logic access_valid;
  logic access_ready;
  beat_t access_beat;
  logic [10:0] access_source;
  logic [55:0] access_destination_key;
  logic [55:0] access_source_key;
  logic access_destination_group;
  logic access_source_group;
  logic access_short;

  pwe_access_rx u_access_rx (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .in_valid(unit_valid[ACC]),
    .in_ready(unit_ready[ACC]),
    .in_beat(edge_beat[ACC]),
    .in_circuit(acc_user[11:2]),
    .in_instance(acc_user[19:12]),
    .out_valid(access_valid),
    .out_ready(access_ready),
    .out_beat(access_beat),
    .out_source(access_source),
    .out_destination_key(access_destination_key),
    .out_source_key(access_source_key),
    .out_destination_group(access_destination_group),
    .out_source_group(access_source_group),
    .out_short(access_short),
    .events(access_events)
  );

  // resolver
  logic ac_out_valid;
  logic ac_out_ready;
  beat_t ac_out_beat;
  descriptor_t ac_out_descriptor;
  logic pw_out_valid;
  logic pw_out_ready;
  beat_t pw_out_beat;
  descriptor_t pw_out_descriptor;
  logic lookup_valid;
  logic [55:0] lookup_key;
  logic result_valid;
  logic result_engine;
  logic result_hit;
  logic [1:0] result_way;
  logic [77:0] result_entry;
  logic [3:0] result_way_valid;
  logic [3:0] result_way_static;
  logic [7:0] result_way_age;
  logic learn_valid;
  logic [55:0] learn_key;
  logic [10:0] learn_source;

  pwe_resolver u_resolver (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .learn_enable(cfg.learn_enable),
    .access_valid(access_valid),
    .access_ready(access_ready),
    .access_beat(access_beat),
    .access_source(access_source),
    .access_destination_key(access_destination_key),
    .access_source_key(access_source_key),
    .access_destination_group(access_destination_group),
    .access_source_group(access_source_group),
    .access_short(access_short),
    .network_valid(network_valid),
    .network_ready(network_ready),
    .network_beat(network_beat),
    .network_pseudowire(network_pseudowire),
    .network_instance(network_instance),
    .network_learn(network_learn),
    .ac_out_valid(ac_out_valid),
    .ac_out_ready(ac_out_ready),
    .ac_out_beat(ac_out_beat),
    .ac_out_descriptor(ac_out_descriptor),
    .pw_out_valid(pw_out_valid),
    .pw_out_ready(pw_out_ready),
    .pw_out_beat(pw_out_beat),
    .pw_out_descriptor(pw_out_descriptor),
    .lookup_valid(lookup_valid),
    .lookup_key(lookup_key),
    .result_hit(result_hit),
    .result_entry(result_entry),
    .learn_valid(learn_valid),
    .learn_key(learn_key),
    .learn_source(learn_source),
    .tbl_req(tbl_req),
    .tbl_ack(resolver_tbl_ack),
    .tbl_rdata(resolver_tbl_rdata),
    .events(resolver_events)
  );

  // mac table and learning
  logic operation_valid;
  logic operation_ready;
  logic operation_write;
  logic operation_by_index;
  logic [55:0] operation_key;
  logic [12:0] operation_index;
  logic [77:0] operation_entry;

  pwe_mac_table u_mac_table (
    .clk(clk),
    .rst_n(rst_sync_n),
    .lookup_valid(lookup_valid),
    .lookup_key(lookup_key),
    .operation_valid(operation_valid),
    .operation_ready(operation_ready),
    .operation_write(operation_write),
    .operation_by_index(operation_by_index),
    .operation_key(operation_key),
    .operation_index(operation_index),
    .operation_entry(operation_entry),
    .result_valid(result_valid),
    .result_engine(result_engine),
    .result_hit(result_hit),
    .result_way(result_way),
    .result_entry(result_entry),
    .result_way_valid(result_way_valid),
    .result_way_static(result_way_static),
    .result_way_age(result_way_age),
    .sweep_done(sweep_done)
  );

  pwe_mac_learn u_mac_learn (
    .clk(clk),
    .rst_n(rst_sync_n),
    .age_period(cfg.age_period),
    .sweep_done(sweep_done),
    .learn_valid(learn_valid),
    .learn_key(learn_key),
    .learn_source(learn_source),
    .operation_valid(operation_valid),
    .operation_ready(operation_ready),
    .operation_write(operation_write),
    .operation_by_index(operation_by_index),
    .operation_key(operation_key),
    .operation_index(operation_index),
    .operation_entry(operation_entry),
    .result_valid(result_valid),
    .result_engine(result_engine),
    .result_hit(result_hit),
    .result_way(result_way),
    .result_entry(result_entry),
    .result_way_valid(result_way_valid),
    .result_way_static(result_way_static),
    .result_way_age(result_way_age),
    .tbl_req(tbl_req),
    .tbl_ack(learn_tbl_ack),
    .tbl_rdata(learn_tbl_rdata),
    .events(learn_events)
  );

  // network transmit
  logic encap_valid;
  logic encap_ready;
  beat_t encap_beat;

  pwe_encap u_encap (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .in_valid(unit_valid[TM]),
    .in_ready(unit_ready[TM]),
    .in_beat(edge_beat[TM]),
    .in_pseudowire(tm_user[11:2]),
    .in_length(tm_user[25:12]),
    .out_valid(encap_valid),
    .out_ready(encap_ready),
    .out_beat(encap_beat),
    .tbl_req(tbl_req),
    .tbl_ack(encap_tbl_ack),
    .tbl_rdata(encap_tbl_rdata),
    .events(encap_events)
  );

  // output skids
  pwe_skid #(
    .WIDTH(256 + 32 + 1 + 2)
  ) u_net_out_skid (
    .clk(clk),
    .rst_n(rst_sync_n),
    .in_valid(encap_valid),
    .in_ready(encap_ready),
    .in_data({encap_beat.data, encap_beat.keep, encap_beat.last, encap_beat.error, encap_beat.first}),
    .out_valid(net_out_tvalid),
    .out_ready(net_out_tready),
    .out_data({net_out_tdata, net_out_tkeep, net_out_tlast, net_out_tuser})
  );

  pwe_skid #(
    .WIDTH(256 + 32 + 1 + 42)
  ) u_tm_ac_skid (
    .clk(clk),
    .rst_n(rst_sync_n),
    .in_valid(ac_out_valid),
    .in_ready(ac_out_ready),
    .in_data({ac_out_beat.data, ac_out_beat.keep, ac_out_beat.last, ac_out_descriptor, ac_out_beat.error, ac_out_beat.first}),
    .out_valid(tm_ac_out_tvalid),
    .out_ready(tm_ac_out_tready),
    .out_data({tm_ac_out_tdata, tm_ac_out_tkeep, tm_ac_out_tlast, tm_ac_out_tuser})
  );

  pwe_skid #(
    .WIDTH(256 + 32 + 1 + 42)
  ) u_tm_pw_skid (
    .clk(clk),
    .rst_n(rst_sync_n),
    .in_valid(pw_out_valid),
    .in_ready(pw_out_ready),
    .in_data({pw_out_beat.data, pw_out_beat.keep, pw_out_beat.last, pw_out_descriptor, pw_out_beat.error, pw_out_beat.first}),
    .out_valid(tm_pw_out_tvalid),
    .out_ready(tm_pw_out_tready),
    .out_data({tm_pw_out_tdata, tm_pw_out_tkeep, tm_pw_out_tlast, tm_pw_out_tuser})
  );

  // control plane
  logic request;
  logic [15:0] request_addr;
  logic request_write;
  logic [31:0] request_wdata;
  logic reply_ack;
  logic reply_busy;
  logic [31:0] reply_data;
  logic reply_error;

  pwe_apb u_apb (
    .pclk(pclk),
    .rst_n(presetn_sync_n),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .block_ready(block_ready),
    .busy(reply_busy),
    .ack(reply_ack),
    .reply_data(reply_data),
    .reply_error(reply_error),
    .req(request),
    .req_addr(request_addr),
    .req_write(request_write),
    .req_wdata(request_wdata)
  );

  pwe_registers u_registers (
    .clk(clk),
    .rst_n(rst_sync_n),
    .block_ready(block_ready),
    .req(request),
    .req_addr(request_addr),
    .req_write(request_write),
    .req_wdata(request_wdata),
    .ack(reply_ack),
    .busy(reply_busy),
    .reply_data(reply_data),
    .reply_error(reply_error),
    .cfg(cfg),
    .tbl_req(tbl_req),
    .tbl_ack(tbl_ack),
    .tbl_rdata(tbl_rdata),
    .events(events)
  );

endmodule
