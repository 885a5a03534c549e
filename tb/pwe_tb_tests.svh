class pwe_tests;

  function void phase(string name);
    $display("cycle %0d: %s", cycle, name);
  endfunction

  task apb_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit slverr, input int limit = 4000);
    int waited;
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= addr;
    apb_pwdata <= write ? wdata : $urandom();
    @(posedge pclk);
    apb_penable <= 1'b1;
    waited = 0;
    apb_aborted = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < limit && presetn);
    if (!presetn) begin
      apb_aborted = 1;
      return;
    end
    if (apb_pready !== 1'b1)
      fail($sformatf("apb %s of %h never completed", write ? "write" : "read", addr));
    rdata = apb_prdata;
    slverr = apb_pslverr;
    if ($isunknown(apb_pslverr) || (!write && !apb_pslverr && $isunknown(apb_prdata)))
      fail($sformatf("apb %s of %h ended with unknown bits: %h", write ? "write" : "read", addr, apb_prdata));
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task reg_write(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit slverr;
    apb_access(1, addr, data, unused, slverr);
    if (slverr)
      fail($sformatf("apb write of %h ended with PSLVERR", addr));
  endtask

  task reg_read(input logic [15:0] addr, output logic [31:0] data);
    bit slverr;
    apb_access(0, addr, 0, data, slverr);
    if (slverr)
      fail($sformatf("apb read of %h ended with PSLVERR", addr));
  endtask

  // TABLE_INDEX and TABLE_DATA as last written, so that unchanged words are not written again
  bit table_cached [5];
  logic [31:0] table_registers [5];

  task table_register(input int slot, input logic [31:0] value);
    if (table_cached[slot] && table_registers[slot] == value)
      return;
    reg_write(slot == 0 ? 16'h0020 : 16'h0030 + 4 * (slot - 1), value);
    table_cached[slot] = 1;
    table_registers[slot] = value;
  endtask

  function void forget_table_registers();
    foreach (table_cached[i])
      table_cached[i] = 0;
  endfunction

  // only the data words in the mask are written; the others are not looked at by that command
  task table_write(input int table_id, input int index, input logic [127:0] data, input bit seq = 0,
                   input logic [3:0] word_mask = 4'hf);
    table_register(0, index);
    for (int w = 0; w < 4; w++)
      if (word_mask[w])
        table_register(1 + w, data[32*w +: 32]);
    reg_write(16'h0024, (seq << 9) | (1 << 8) | table_id);
  endtask

  task table_read(input int table_id, input int index, output logic [127:0] data, input int words = 4);
    logic [31:0] word;
    table_register(0, index);
    reg_write(16'h0024, table_id);
    data = '0;
    for (int w = 0; w < 4; w++) begin
      if (w < words) begin
        reg_read(16'h0030 + 4 * w, word);
        data[32*w +: 32] = word;
        table_cached[1 + w] = 1;
        table_registers[1 + w] = word;
      end else begin
        table_cached[1 + w] = 0;
      end
    end
  endtask

  task counter_read(input int event_bit, output logic [31:0] value);
    reg_read(16'h0100 + 4 * event_bit, value);
  endtask

  task wait_clk(int n);
    repeat (n) @(posedge clk);
  endtask

  task wait_pclk(int n);
    repeat (n) @(posedge pclk);
  endtask

  // near_edge asserts rst_n 4 ps before a clk edge; at_once asserts it now
  task clk_reset(input int low_cycles, input bit near_edge = 0, input bit at_once = 0);
    if (!at_once) begin
      @(posedge clk);
      if (near_edge)
        #(period_ns - 0.004);
      else
        #(period_ns * 0.3);
    end
    rst_n = 1'b0;
    phase($sformatf("rst_n asserted for %0d cycles", low_cycles));
    clk_reset_asserted();
    forget_table_registers();
    repeat (low_cycles) @(posedge clk);
    #(period_ns * 0.4);
    rst_n = 1'b1;
    no_accept_until = cycle + 3 + 2048;
  endtask

  // the apb side sees the block ready once an access ends without PSLVERR
  task wait_block_ready(input int limit_pclk = 2000);
    logic [31:0] id;
    bit slverr;
    int tries = 0;
    do begin
      @(posedge pclk);
      apb_access(0, 16'h0000, 0, id, slverr);
      tries++;
    end while (slverr && tries < limit_pclk);
    if (slverr)
      fail("block never became ready after reset");
    else if (id !== 32'h5057_4531)
      fail($sformatf("ID read %h", id));
    reset_window = 0;
  endtask

  // configuration through the register map, mirrored in the model
  task set_ctrl(input bit forward, input bit learn);
    reg_write(16'h0004, {30'd0, learn, forward});
    model.forward_enable = forward;
    model.learn_enable = learn;
  endtask

  task set_instance(input int index, input instance_entry_t entry);
    table_write(4, index, 128'(entry), 0, 4'h7);
    model.instances[index] = entry;
  endtask

  task set_flood(input int index, input logic [63:0] members);
    table_write(5, index, 128'(members), 0, 4'h3);
    model.flood_members[index] = members;
  endtask

  task set_mac(input int way, input int row, input mac_entry_t entry);
    longint start = cycle;
    table_write(3, (way << 11) | row, 128'(entry), 0, 4'h7);
    model.mac.write(way, row, entry, start);
  endtask

  task check_mac(input int way, input int row, input mac_entry_t expected, input string what);
    logic [127:0] data;
    table_read(3, (way << 11) | row, data, 3);
    if (data[95:0] !== 96'(78'(expected)))
      fail($sformatf("%s: MAC way %0d row %h reads %h, want %h", what, way, row, data[77:0], 78'(expected)));
  endtask

  // a new pseudowire gets its configuration and then its sequence field
  task set_tx_new(input int pw, input tx_context_t entry);
    set_tx_context(pw, entry, 0);
    set_tx_context(pw, entry, 1);
  endtask

  task set_tx_context(input int pw, input tx_context_t entry, input bit seq = 0);
    model.tx_context_write(pw, 64'(entry), seq, cycle);
    table_write(1, pw, 128'(entry), seq, seq ? 4'h1 : 4'h3);
    model.tx_context_written(pw, cycle + 2);
  endtask

  task set_template(input int index, input byte unsigned header [48]);
    for (int w = 0; w < 3; w++) begin
      logic [127:0] word;
      for (int j = 0; j < 16; j++)
        word[8*j +: 8] = header[16 * w + j];
      table_write(2, (index << 2) | w, word);
    end
    for (int p = 0; p < 48; p++)
      model.templates[index][p] = header[p];
  endtask

  // a counter against the model's bounds; learning counts come from the table model
  task check_event(input int event_bit, input string what);
    logic [31:0] value;
    int low = model.events_low[event_bit];
    int high = model.events_high[event_bit];
    if (event_bit == pwe_pkg::EV_LEARN_WRITE) begin
      low = model.mac.learn_writes;
      high = low;
    end else if (event_bit == pwe_pkg::EV_LEARN_STATIC_DROP) begin
      low = model.mac.static_drops;
      high = low;
    end
    counter_read(event_bit, value);
    if (int'(value) < low || int'(value) > high)
      fail($sformatf("counter %0d (%s) is %0d, want %0d to %0d", event_bit, what, value, low, high));
  endtask

  task check_counter(input int event_bit, input longint expected, input string what);
    logic [31:0] value;
    counter_read(event_bit, value);
    if (value !== 32'(expected))
      fail($sformatf("counter %0d (%s) is %0d, want %0d", event_bit, what, value, expected));
  endtask

  // frames
  function octets_t ethernet(input logic [47:0] destination, input logic [47:0] source, input int length);
    octets_t b;
    for (int i = 0; i < 6; i++)
      b.push_back(destination[47 - 8 * i -: 8]);
    for (int i = 0; i < 6; i++)
      b.push_back(source[47 - 8 * i -: 8]);
    b.push_back(8'h88);
    b.push_back(8'hb5);
    while (b.size() < length)
      b.push_back(8'($urandom()));
    while (b.size() > length)
      void'(b.pop_back());
    return b;
  endfunction

  function int random_length(input int shortest, input int longest);
    int pick = $urandom_range(9);
    if (pick < 3)
      return shortest + $urandom_range(3);
    if (pick < 5)
      return longest - $urandom_range(3);
    return $urandom_range(longest, shortest);
  endfunction

  task send_access(input int ac, input int inst, input octets_t bytes, input bit error = 0,
                             input int gap = 0, input int bubble_pct = 0);
    void'(acc_source.push(bytes, {22'd0, 8'(inst), 10'(ac)}, error, gap, bubble_pct));
  endtask

  task send_transmit(input int pw, input octets_t bytes, input int length = -1, input bit error = 0,
                               input int gap = 0, input int bubble_pct = 0);
    if (length < 0)
      length = bytes.size();
    void'(tm_source.push(bytes, {16'd0, 14'(length), 10'(pw)}, error, gap, bubble_pct));
  endtask

  task wait_sources_idle(input int limit = 100000);
    int waited = 0;
    while ((acc_source.busy() || net_source.busy() || tm_source.busy()) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit)
      fail("sources did not drain");
  endtask

  task wait_quiet(input int limit = 100000);
    int waited = 0;
    wait_sources_idle(limit);
    while ((ac_board.outstanding() != 0 || pw_board.outstanding() != 0 || net_board.outstanding() != 0)
           && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    repeat (32) @(posedge clk);
  endtask

  // header templates
  typedef byte unsigned header_t [48];

  function header_t template_mpls(input int vlan, input int tunnel_labels);
    header_t h;
    int p = 0;
    for (int i = 0; i < 48; i++)
      h[i] = 8'($urandom());
    h[0] = 8'h02;
    p = 12;
    if (vlan) begin
      h[12] = 8'h81;
      h[13] = 8'h00;
      p = 16;
    end
    h[p] = 8'h88;
    h[p + 1] = 8'h47;
    p += 2;
    for (int k = 0; k < tunnel_labels; k++) begin
      logic [19:0] label = 20'($urandom());
      h[p] = label[19:12];
      h[p + 1] = label[11:4];
      h[p + 2] = {label[3:0], 3'($urandom()), 1'b0};
      h[p + 3] = 8'($urandom());
      p += 4;
    end
    return h;
  endfunction

  function header_t template_udp(input int vlan);
    header_t h;
    int o = vlan ? 18 : 14;
    for (int i = 0; i < 48; i++)
      h[i] = 8'($urandom());
    h[0] = 8'h02;
    if (vlan) begin
      h[12] = 8'h81;
      h[13] = 8'h00;
    end
    h[o - 2] = 8'h08;
    h[o - 1] = 8'h00;
    h[o] = 8'h45;
    h[o + 1] = 8'h00;
    h[o + 6] = 8'h40;
    h[o + 7] = 8'h00;
    h[o + 8] = 8'h40;
    h[o + 9] = 8'h11;
    return h;
  endfunction

  function tx_context_t tx_entry(input int template_index, input int words, input bit cw, input bit seq,
                                           input bit udp, input bit vlan, input logic [19:0] label);
    tx_context_t c;
    c.valid = 1;
    c.cw = cw;
    c.seq = seq;
    c.udp = udp;
    c.vlan = vlan;
    c.words = 4'(words);
    c.tc = 3'($urandom());
    c.label = label;
    c.template_index = 8'(template_index);
    c.ttl = 8'($urandom());
    c.sequence_number = 0;
    return c;
  endfunction

  task check_tx_sequence(input int pw);
    logic [127:0] data;
    table_read(1, pw, data, 2);
    if (data[63:0] !== 64'(model.tx_contexts[pw]))
      fail($sformatf("transmit context %0d reads %h, want %h", pw, data[63:0], 64'(model.tx_contexts[pw])));
  endtask

  // network transmit: formats, sequence wrap, A B A order, context rewrite in traffic, errored frames
  task test_encap();
    int pws [7] = '{10, 11, 12, 13, 14, 15, 16};
    tx_context_t c;
    set_ctrl(1, 0);
    set_template(0, template_mpls(0, 0));
    set_template(1, template_mpls(0, 1));
    set_template(2, template_udp(1));
    set_template(3, template_udp(0));
    set_template(4, template_mpls(1, 2));
    set_template(5, template_udp(0));
    set_template(6, template_mpls(0, 3));
    set_tx_new(10, tx_entry(0, 0, 1, 1, 0, 0, 20'h12345));
    set_tx_new(11, tx_entry(1, 1, 0, 0, 0, 0, 20'hfedcb));
    set_tx_new(12, tx_entry(2, 8, 1, 1, 1, 1, 20'h00010));
    set_tx_new(13, tx_entry(3, 7, 1, 0, 1, 0, 20'h80001));
    c = tx_entry(0, 0, 1, 1, 0, 0, 20'h00100);
    c.valid = 0;
    set_tx_new(14, c);
    set_tx_new(15, tx_entry(4, 3, 1, 1, 0, 1, 20'h54321));
    set_tx_new(16, tx_entry(5, 5, 1, 1, 1, 0, 20'h0abcd));
    set_tx_new(17, tx_entry(6, 15, 0, 1, 0, 0, 20'h77777));

    phase("every format, with back-pressure");
    set_ready(70);
    for (int i = 0; i < 70; i++) begin
      int pw = i < 7 ? pws[i] : pws[$urandom_range(6)];
      int length = random_length(20, 400);
      octets_t b = ethernet(48'h0200_0000_0001 + i, 48'h0200_0000_1000, length);
      if (i == 20)
        pw = 17;
      if (i % 9 == 4)
        send_transmit(pw, b, length + $urandom_range(40) - 20, 0, $urandom_range(2), 20);
      else
        send_transmit(pw, b, length, i % 13 == 7, $urandom_range(2), 10);
    end
    send_transmit(10, ethernet(48'h0200_0000_0002, 48'h0200_0000_1000, 30), 30, 1);
    send_transmit(12, ethernet(48'h0200_0000_0003, 48'h0200_0000_1000, 33), 33, 1);
    wait_quiet();

    phase("sequence wrap on transmit, then a restart at 1");
    c = model.tx_contexts[10];
    c.sequence_number = 16'd65533;
    set_tx_context(10, c, 1);
    for (int i = 0; i < 5; i++)
      send_transmit(10, ethernet(48'h0200_0000_0100 + i, 48'h0200_0000_1000, 64));
    wait_quiet();
    check_tx_sequence(10);
    c.sequence_number = 0;
    set_tx_context(10, c, 1);
    send_transmit(10, ethernet(48'h0200_0000_0200, 48'h0200_0000_1000, 64));
    wait_quiet();
    check_tx_sequence(10);

    phase("A, B, A at line rate");
    set_ready(100);
    for (int i = 0; i < 60; i++) begin
      int pattern [6] = '{10, 12, 10, 10, 12, 15};
      send_transmit(pattern[i % 6], ethernet(48'h0200_0000_0300 + i, 48'h0200_0000_1000, 60 + (i % 3) * 4));
    end
    wait_quiet();

    phase("a context rewrite in traffic keeps the sequence running");
    set_ready(95);
    for (int i = 0; i < 160; i++)
      send_transmit(i % 4 == 3 ? 10 : 15, ethernet(48'h0200_0000_0400 + i, 48'h0200_0000_1000, 64 + (i % 5) * 16));
    wait_clk(150);
    c = model.tx_contexts[15];
    c.template_index = 1;
    c.words = 1;
    c.vlan = 0;
    c.label = 20'h0f0f0;
    set_tx_context(15, c);
    wait_quiet();
    for (int i = 0; i < 7; i++)
      check_tx_sequence(pws[i]);
    check_tx_sequence(17);

    check_event(pwe_pkg::EV_ENCAP_FRAME, "encap frames");
    check_event(pwe_pkg::EV_ENCAP_ERROR_DROP, "encap error drops");
    check_event(pwe_pkg::EV_ENCAP_CONTEXT_DROP, "encap context drops");
  endtask

  function instance_entry_t instance_entry(input bit valid, input bit learn, input bit point_to_point,
                                                     input int flood_list, input logic [10:0] access_destination = 0,
                                                     input logic [10:0] network_destination = 0);
    instance_entry_t e;
    e = '0;
    e.valid = valid;
    e.learn = learn;
    e.point_to_point = point_to_point;
    e.flood_list = 8'(flood_list);
    e.access_destination = access_destination;
    e.network_destination = network_destination;
    e.reserved_low = 23'($urandom());
    e.reserved_high = 12'($urandom());
    return e;
  endfunction

  function mac_entry_t mac_entry(input logic [7:0] inst, input logic [47:0] address,
                                           input logic [10:0] destination, input bit is_static, input int age = 0);
    mac_entry_t e;
    e = '0;
    e.key = {inst, address};
    e.destination = destination;
    e.is_static = is_static;
    e.age = 2'(age);
    e.valid = 1;
    return e;
  endfunction

  // let learns settle so that later lookups have one outcome
  task settle();
    wait_quiet();
    wait_clk(int'(model.mac.settle_cycles));
  endtask

  // keys that share their row in all four ways
  localparam logic [47:0] SET_DELTA [5] = '{48'h0000_0040_0800, 48'h0000_0080_1000, 48'h0000_0100_2000,
                                            48'h0010_0200_0000, 48'h0020_0400_0000};

  // access path: forwarding rules, learning, one full set, a learn against a static write, ageing
  task test_mac();
    logic [47:0] a = 48'h0200_0000_00a1;
    logic [47:0] b = 48'h0200_0000_00b2;
    logic [47:0] c = 48'h0200_0000_00c3;
    logic [47:0] d = 48'h0200_0000_00d4;
    logic [47:0] e = 48'h0200_0000_00e5;
    logic [47:0] f = 48'h0200_0000_00f6;
    logic [47:0] g = 48'h0200_0000_0107;
    logic [47:0] h = 48'h0200_0000_0118;
    logic [47:0] base = 48'h0a00_1234_5670;
    logic [47:0] keys [6];
    int learn_writes;

    set_ctrl(1, 1);
    reg_write(16'h0010, 0);
    set_flood(1, {32'h0000_0003, 32'h0000_0001});
    set_flood(2, {32'h0000_0001, 32'h0000_0001});
    set_flood(4, 64'd0);
    set_flood(5, {32'h0000_0001, 32'h0000_0000});
    set_instance(0, instance_entry(0, 1, 0, 1));
    set_instance(1, instance_entry(1, 1, 0, 1));
    set_instance(2, instance_entry(1, 1, 1, 2, {1'b1, 10'd40}, {1'b0, 10'd7}));
    set_instance(3, instance_entry(1, 0, 0, 1));
    set_instance(4, instance_entry(1, 1, 0, 4));
    set_instance(5, instance_entry(1, 1, 0, 5));
    set_ready(80);

    phase("unknown destination floods and teaches the source");
    send_access(3, 1, ethernet(b, a, 64));
    send_access(4, 1, ethernet(48'hffff_ffff_ffff, e, 80), 0, 3);
    send_access(5, 4, ethernet(c, e, 70), 0, 3);
    send_access(6, 3, ethernet(a, d, 90), 0, 3);
    send_access(7, 1, ethernet(b, f, 300), 1, 3);
    send_access(8, 1, ethernet(a, g, 10), 0, 3);
    send_access(9, 0, ethernet(a, h, 64), 0, 3);
    send_access(9, 2, ethernet(a, h, 64), 0, 3);
    send_access(10, 5, ethernet(48'h0100_5e00_0001, c, 64), 0, 3);
    settle();

    phase("known unicast, a frame back to its own port, the learned and the unlearned");
    send_access(4, 1, ethernet(a, b, 64));
    send_access(3, 1, ethernet(a, c, 64), 0, 2);
    send_access(11, 4, ethernet(e, d, 64), 0, 2);
    send_access(11, 4, ethernet(c, d, 64), 0, 2);
    send_access(12, 3, ethernet(d, c, 200), 0, 2);
    send_access(12, 1, ethernet(f, c, 64), 0, 2);
    send_access(12, 1, ethernet(g, c, 64), 0, 2);
    send_access(12, 2, ethernet(b, c, 64), 0, 2);
    settle();

    phase("a station move, learning switched off, and a static entry");
    send_access(6, 1, ethernet(b, a, 64));
    set_mac(0, mac_row({8'd1, h}, 0), mac_entry(1, h, {1'b1, 10'd77}, 1));
    settle();
    set_ctrl(1, 0);
    send_access(13, 1, ethernet(a, 48'h0200_0000_0555, 64));
    send_access(14, 1, ethernet(h, b, 64), 0, 2);
    settle();
    set_ctrl(1, 1);
    send_access(15, 1, ethernet(a, h, 64));
    send_access(16, 1, ethernet(48'h0200_0000_0555, a, 64), 0, 2);
    send_access(16, 1, ethernet(b, a, 64), 0, 2);
    settle();
    check_mac(0, mac_row({8'd1, h}, 0), mac_entry(1, h, {1'b1, 10'd77}, 1), "static entry after a learn from it");
    check_event(pwe_pkg::EV_LEARN_WRITE, "learn writes");
    check_event(pwe_pkg::EV_RESOLVER_UNICAST, "unicast frames");
    check_event(pwe_pkg::EV_RESOLVER_FLOOD, "flooded frames");
    check_event(pwe_pkg::EV_ACCESS_FRAME, "access frames");

    phase("four keys of one set fill its ways in order, and a fifth replaces way 0");
    set_ready(100);
    keys[0] = base;
    for (int i = 1; i < 6; i++)
      keys[i] = base ^ SET_DELTA[i - 1];
    for (int i = 0; i < 4; i++) begin
      send_access(20 + i, 1, ethernet(b, keys[i], 64));
      settle();
    end
    for (int w = 0; w < 4; w++)
      check_mac(w, mac_row({8'd1, base}, w), mac_entry(1, keys[w], {1'b0, 10'(20 + w)}, 0), "set fill");
    send_access(24, 1, ethernet(b, keys[4], 64));
    settle();
    check_mac(0, mac_row({8'd1, base}, 0), mac_entry(1, keys[4], {1'b0, 10'd24}, 0), "replacement in a full set");
    send_access(30, 1, ethernet(keys[0], c, 64));
    send_access(30, 1, ethernet(keys[4], c, 64));
    send_access(30, 1, ethernet(keys[3], c, 64));
    settle();

    phase("the oldest entry that is not static goes first, and four static entries refuse a learn");
    set_mac(1, mac_row({8'd1, base}, 1), mac_entry(1, keys[1], {1'b0, 10'd21}, 0, 2));
    set_mac(2, mac_row({8'd1, base}, 2), mac_entry(1, keys[2], {1'b0, 10'd22}, 0, 3));
    set_mac(3, mac_row({8'd1, base}, 3), mac_entry(1, keys[3], {1'b0, 10'd23}, 1, 3));
    send_access(25, 1, ethernet(b, keys[5], 64));
    settle();
    check_mac(2, mac_row({8'd1, base}, 2), mac_entry(1, keys[5], {1'b0, 10'd25}, 0), "replacement of the oldest");
    for (int w = 0; w < 4; w++)
      set_mac(w, mac_row({8'd1, base}, w), mac_entry(1, keys[w], {1'b0, 10'(40 + w)}, 1));
    send_access(26, 1, ethernet(b, keys[4], 64));
    settle();
    for (int w = 0; w < 4; w++)
      check_mac(w, mac_row({8'd1, base}, w), mac_entry(1, keys[w], {1'b0, 10'(40 + w)}, 1), "full static set");
    check_event(pwe_pkg::EV_LEARN_STATIC_DROP, "static drops");
    check_event(pwe_pkg::EV_LEARN_WRITE, "learn writes");

    phase("a static write races learns of the same key in the same way");
    for (int trial = 0; trial < 4; trial++) begin
      logic [47:0] r = 48'h0200_0077_0000 + 48'(trial * 48'h1_0001);
      for (int i = 0; i < 24; i++)
        send_access(i % 2 ? 101 : 102, 1, ethernet(b, r, 64), 0, trial);
      wait_clk(8 + 5 * trial);
      set_mac(0, mac_row({8'd1, r}, 0), mac_entry(1, r, {1'b0, 10'd100}, 1));
      settle();
      check_mac(0, mac_row({8'd1, r}, 0), mac_entry(1, r, {1'b0, 10'd100}, 1), "static write against learns");
      for (int w = 1; w < 4; w++) begin
        logic [127:0] data;
        table_read(3, (w << 11) | mac_row({8'd1, r}, w), data, 3);
        if (data[0] && data[77:22] == {8'd1, r})
          fail($sformatf("learned copy of a static key in way %0d", w));
      end
      send_access(103, 1, ethernet(r, c, 64));
      settle();
    end

    phase("ageing: one step ages an entry, a frame refreshes it, age 3 removes it");
    begin
      logic [47:0] young;
      logic [47:0] old;
      logic [127:0] data;
      int found = 0;
      for (int i = 0; found < 2 && i < 100000; i++) begin
        logic [47:0] candidate = 48'h0200_0000_0000 | 48'(i);
        if (mac_row({8'd1, candidate}, 0) < 24 && mac_row({8'd1, candidate}, 0) > 1) begin
          if (found == 0)
            young = candidate;
          else
            old = candidate;
          found++;
        end
      end
      set_mac(0, mac_row({8'd1, young}, 0), mac_entry(1, young, {1'b0, 10'd50}, 0, 0));
      set_mac(0, mac_row({8'd1, old}, 0), mac_entry(1, old, {1'b0, 10'd51}, 0, 3));
      reg_write(16'h0010, 1);
      wait_clk(300);
      reg_write(16'h0010, 0);
      wait_clk(20);
      table_read(3, mac_row({8'd1, young}, 0), data, 3);
      if (data[77:0] !== 78'(mac_entry(1, young, {1'b0, 10'd50}, 0, 1)))
        fail($sformatf("aged entry reads %h", data[77:0]));
      table_read(3, mac_row({8'd1, old}, 0), data, 3);
      if (data[0] !== 1'b0 || data[77:1] !== 77'(78'(mac_entry(1, old, {1'b0, 10'd51}, 0, 3)) >> 1))
        fail($sformatf("entry of age 3 after a step reads %h", data[77:0]));
      check_counter(pwe_pkg::EV_AGE_OUT, 1, "aged out");
      model.mac.entries[0][mac_row({8'd1, young}, 0)].age = 1;
      model.mac.entries[0][mac_row({8'd1, old}, 0)].valid = 0;
      send_access(50, 1, ethernet(b, young, 64));
      settle();
      check_mac(0, mac_row({8'd1, young}, 0), mac_entry(1, young, {1'b0, 10'd50}, 0, 0), "refresh");
      send_access(52, 1, ethernet(old, c, 64));
      send_access(52, 1, ethernet(young, c, 64));
    end

    phase("ageing every third cycle, with steps that fall due while an update runs");
    settle();
    reg_write(16'h0010, 3);
    wait_clk(200);
    reg_write(16'h0010, 0);
  endtask

  // receive contexts
  function rx_context_t rx_entry(input bit valid, input bit control_word, input bit sequencing,
                                           input bit learn, input int inst);
    rx_context_t c;
    c = '0;
    c.valid = valid;
    c.control_word = control_word;
    c.sequencing = sequencing;
    c.learn = learn;
    c.instance_id = 8'(inst);
    c.expected = 1;
    return c;
  endfunction

  task set_rx_config(input int pw, input rx_context_t entry);
    table_write(0, pw, 128'(entry), 0, 4'h2);
    model.rx_contexts[pw][63:32] = entry[63:32];
  endtask

  // a sequence command; frames released by its flush are expected at once
  task set_rx_sequence(input int pw, input logic [15:0] expected, input logic [2:0] stale_run = 0);
    ref_frame out[$];
    rx_context_t c;
    octets_t writing;
    longint writing_since = -1;
    c = '0;
    c.expected = expected;
    c.stale_run = stale_run;
    if (net_source.mid_frame()) begin
      writing = net_source.frames[0].bytes;
      writing_since = net_source.frames[0].first_cycle;
    end
    model.rx_context_write(pw, 64'(c), 1, cycle, out, writing, writing_since);
    expect_all(pw_board, out);
    table_write(0, pw, 128'(c), 1, 4'h1);
  endtask

  task set_rx_context(input int pw, input rx_context_t entry);
    set_rx_config(pw, entry);
    set_rx_sequence(pw, entry.expected, entry.stale_run);
  endtask

  task check_rx_context(input int pw, input string what);
    logic [127:0] data;
    table_read(0, pw, data, 2);
    if (data[63:0] !== model.rx_context_read(pw))
      fail($sformatf("%s: receive context %0d reads %h, want %h", what, pw, data[63:0], model.rx_context_read(pw)));
  endtask

  task set_label_base(input logic [19:0] base);
    reg_write(16'h0008, base);
    model.label_base = base;
  endtask

  task set_reorder_timeout(input logic [15:0] ticks);
    reg_write(16'h000c, ticks);
    model.reorder_timeout = ticks;
  endtask

  // a frame as a peer sends it on a pseudowire, in one of eight header formats
  function octets_t pw_frame(input int pw, input logic [15:0] number, input octets_t inner,
                                       input int format = 0);
    octets_t b;
    bit vlan = format[0];
    bit udp = format[1];
    int labels = 1 + format[2] + (format == 7 ? 1 : 0);
    logic [19:0] label = model.label_base + 20'(pw);
    for (int i = 0; i < 12; i++)
      b.push_back(i == 0 ? 8'h02 : 8'($urandom()));
    if (vlan) begin
      b.push_back(8'h81);
      b.push_back(8'h00);
      b.push_back(8'($urandom_range(15)));
      b.push_back(8'($urandom()));
    end
    if (udp) begin
      logic [15:0] total = 16'(20 + 8 + 4 * labels + 4 + inner.size());
      b.push_back(8'h08);
      b.push_back(8'h00);
      b.push_back(8'h45);
      b.push_back(8'h00);
      b.push_back(total[15:8]);
      b.push_back(total[7:0]);
      b.push_back(8'($urandom()));
      b.push_back(8'($urandom()));
      b.push_back(8'h40);
      b.push_back(8'h00);
      b.push_back(8'h40);
      b.push_back(8'd17);
      for (int i = 0; i < 10; i++)
        b.push_back(8'($urandom()));
      b.push_back(8'($urandom()));
      b.push_back(8'($urandom()));
      b.push_back(8'h19);
      b.push_back(8'heb);
      b.push_back(8'(total - 16'd20 >> 8));
      b.push_back(8'(total - 16'd20));
      b.push_back(8'h00);
      b.push_back(8'h00);
    end else begin
      b.push_back(8'h88);
      b.push_back(8'h47);
    end
    for (int k = 0; k < labels; k++) begin
      logic [19:0] value = k == labels - 1 ? label : 20'($urandom());
      b.push_back(value[19:12]);
      b.push_back(value[11:4]);
      b.push_back({value[3:0], 3'($urandom()), k == labels - 1 ? 1'b1 : 1'b0});
      b.push_back(8'($urandom()));
    end
    if (model.rx_contexts[pw].control_word) begin
      b.push_back(8'h00 | 8'($urandom_range(3)) << 2);
      b.push_back(inner.size() < 64 ? 8'(inner.size()) : 8'h00);
      b.push_back(number[15:8]);
      b.push_back(number[7:0]);
    end
    foreach (inner[i])
      b.push_back(inner[i]);
    return b;
  endfunction

  task send_network(input octets_t bytes, input bit error = 0, input int gap = 0, input int bubble_pct = 0);
    void'(net_source.push(bytes, 40'd0, error, gap, bubble_pct));
  endtask

  // an inner frame from a pseudowire: unknown destination, one source per pseudowire
  function octets_t inner_frame(input int pw, input int length);
    return ethernet(48'h0200_00ff_0000 | 48'($urandom_range(4095)), 48'h0200_0100_0000 | 48'(pw), length);
  endfunction

  task send_pw(input int pw, input logic [15:0] number, input int length = 64, input int format = 0,
                         input bit error = 0, input int gap = 0);
    send_network(pw_frame(pw, number, inner_frame(pw, length), format), error, gap);
  endtask

  // common set-up of the receive side
  task setup_network(input int first_pw, input int count, input int label_base = 20'h01000);
    set_ctrl(1, 1);
    set_label_base(label_base);
    set_reorder_timeout(0);
    set_flood(1, {32'h0000_0003, 32'h0000_0001});
    set_instance(1, instance_entry(1, 1, 0, 1));
    for (int pw = first_pw; pw < first_pw + count; pw++)
      set_rx_context(pw, rx_entry(1, 1, 1, 1, 1));
  endtask

  task check_reorder_counters();
    check_event(pwe_pkg::EV_DECAP_FRAME, "decap frames");
    check_event(pwe_pkg::EV_DECAP_HEADER_DROP, "header drops");
    check_event(pwe_pkg::EV_DECAP_LABEL_DROP, "label drops");
    check_event(pwe_pkg::EV_DECAP_CW_DROP, "control word drops");
    check_event(pwe_pkg::EV_REORDER_IN_ORDER, "in order");
    check_event(pwe_pkg::EV_REORDER_BUFFERED, "buffered");
    check_event(pwe_pkg::EV_REORDER_STALE_DROP, "stale drops");
    check_event(pwe_pkg::EV_REORDER_RESYNC, "resynchronizations");
    check_event(pwe_pkg::EV_REORDER_TIMEOUT, "timeouts");
    check_event(pwe_pkg::EV_REORDER_NO_CONTEXT, "no context");
    check_event(pwe_pkg::EV_REORDER_FULL_SKIP, "nearly-full skips");
    check_event(pwe_pkg::EV_REORDER_ERROR_DROP, "reorder error drops");
  endtask

  // the bank pattern of two-word frames: one pseudowire releases while another is written
  task bank_conflict_rounds(input int pw_a, input int pw_b, input int rounds, input int words);
    logic [15:0] next_a = model.rx_contexts[pw_a].expected;
    logic [15:0] next_b = model.rx_contexts[pw_b].expected;
    for (int round = 0; round < rounds; round++) begin
      int length = 32 * words - $urandom_range(3);
      for (int k = 1; k < 9; k++)
        send_pw(pw_a, next_a + 16'(k), length);
      send_pw(pw_a, next_a, length);
      for (int k = 1; k < 9; k++)
        send_pw(pw_b, next_b + 16'(k), length);
      send_pw(pw_b, next_b, length);
      next_a += 9;
      next_b += 9;
    end
  endtask

  // receive side: slot words, bank conflicts, wrap, loss, restart, busy contexts, timeout
  task test_reorder();
    setup_network(0, 100);
    set_rx_context(100, rx_entry(1, 0, 0, 1, 1));
    set_rx_context(101, rx_entry(1, 1, 0, 1, 1));
    set_ready(100);

    phase("every header format in order, and unsequenced frames");
    for (int i = 0; i < 40; i++)
      send_pw(1 + i % 4, 16'(1 + i / 4), random_length(60, 300), i % 8);
    for (int i = 0; i < 6; i++) begin
      send_pw(100, 0, 64 + 8 * i, i);
      send_pw(101, 16'(500 + i), 70, i);
      send_pw(1, 0, 66, i);
    end
    wait_quiet();

    phase("R1: reads of released two-word frames meet writes of the next pseudowire on the same banks");
    bank_conflict_rounds(6, 7, 30, 2);
    wait_quiet();
    bank_conflict_rounds(6, 7, 10, 3);
    wait_quiet();

    phase("R2: back-to-back frames of one pseudowire into one slot-pointer word");
    set_rx_sequence(5, 100);
    send_pw(5, 101);
    send_pw(5, 102);
    send_pw(5, 100);
    for (int base = 103; base < 163; base += 8) begin
      for (int k = 7; k >= 1; k--)
        send_pw(5, 16'(base + k), 33 + 5 * k);
      send_pw(5, 16'(base), 64);
    end
    for (int k = 163; k < 170; k++)
      send_pw(5, 16'(k + 1), 64 + k);
    send_pw(5, 163);
    wait_quiet();
    check_rx_context(5, "after slot words");

    phase("R4: a receive context rewrite during traffic keeps the sequence running");
    begin
      logic [15:0] e = model.rx_contexts[3].expected;
      rx_context_t c = model.rx_contexts[3];
      for (int i = 0; i < 200; i++)
        send_pw(3, e + 16'(i), 64 + 4 * (i % 8));
      wait_clk(120);
      c.learn = !c.learn;
      set_rx_config(3, c);
      wait_quiet();
      check_rx_context(3, "after a configuration write in traffic");
      send_pw(3, e + 16'd200);
      wait_quiet();
    end

    phase("R3: receive across the wrap, in and out of order, and a frame numbered 0");
    set_rx_sequence(8, 65533);
    send_pw(8, 65533);
    send_pw(8, 65534);
    send_pw(8, 65535);
    send_pw(8, 1);
    send_pw(8, 0);
    send_pw(8, 2);
    set_rx_sequence(9, 65532);
    send_pw(9, 65535);
    send_pw(9, 1);
    send_pw(9, 65534);
    send_pw(9, 0);
    send_pw(9, 2);
    send_pw(9, 65533);
    send_pw(9, 65532);
    send_pw(9, 3);
    wait_quiet();
    check_rx_context(8, "after the wrap");
    check_rx_context(9, "after the wrap out of order");

    phase("R7: a loss of 70 frames, a loss with frames buffered, a peer restart");
    for (int k = 1; k <= 5; k++)
      send_pw(11, 16'(k));
    send_pw(11, 76);
    send_pw(11, 77);
    send_pw(12, 1);
    send_pw(12, 3);
    send_pw(12, 4);
    send_pw(12, 80);
    send_pw(12, 81);
    for (int k = 1; k <= 20; k++)
      send_pw(13, 16'(k));
    wait_quiet();
    for (int k = 1; k <= 12; k++)
      send_pw(13, 16'(k));
    wait_quiet();
    check_rx_context(11, "after a loss of 70");
    check_rx_context(13, "after a peer restart");

    phase("an errored frame beyond the window changes nothing, a clean one resynchronizes");
    send_pw(14, 1);
    send_pw(14, 2);
    send_pw(14, 100, 200, 0, 1);
    send_pw(14, 3);
    send_pw(14, 4);
    send_pw(14, 300);
    send_pw(14, 301);
    phase("a duplicate in a slot, then the gap");
    send_pw(16, 1);
    send_pw(16, 3);
    send_pw(16, 3);
    send_pw(16, 2);
    phase("a sequence command flushes an active context");
    send_pw(17, 1);
    send_pw(17, 3);
    send_pw(17, 4);
    wait_quiet();
    set_rx_sequence(17, 10);
    send_pw(17, 10);
    send_pw(17, 11);
    wait_quiet();
    check_rx_context(14, "after an errored frame beyond the window");
    check_rx_context(17, "after a sequence command");

    phase("frames of one word buffered and released");
    send_pw(18, 3, 20);
    send_pw(18, 4, 14);
    send_pw(18, 2, 32);
    send_pw(18, 1, 20);
    wait_quiet();

    phase("a second sequence command waits while the first one's flush runs");
    for (int k = 2; k < 32; k++)
      send_pw(19, 16'(k), 1478);
    wait_quiet();
    set_rx_sequence(19, 100);
    set_rx_sequence(19, 200);
    send_pw(19, 200);
    wait_quiet();
    check_rx_context(19, "after two sequence commands");

    phase("a sequence command during a held frame beyond the window that arrives one beat in five");
    begin
      int waited = 0;
      send_pw(60, 3);
      send_pw(60, 5);
      wait_quiet();
      send_network(pw_frame(60, 201, inner_frame(60, 5000)), 0, 0, 80);
      while (!(net_source.mid_frame() && net_source.beat_index >= 5) && waited < 2000) begin
        @(posedge clk);
        waited++;
      end
      if (waited >= 2000)
        fail("frame 201 never reached its fifth beat");
      set_rx_sequence(60, 1001);
      wait_quiet();
      check_rx_context(60, "after a sequence command during a held frame");
      send_pw(60, 1001);
      wait_quiet();
    end

    phase("every context busy, then a pseudowire without one loses a frame");
    for (int pw = 20; pw < 20 + REORDER_CONTEXTS; pw++)
      send_pw(pw, 2, 64 + pw);
    wait_quiet();
    send_pw(90, 1);
    send_pw(90, 3);
    send_pw(90, 4);
    send_pw(90, 5);
    wait_quiet();
    for (int pw = 20; pw < 20 + REORDER_CONTEXTS; pw++)
      send_pw(pw, 1, 90);
    send_pw(90, 6);
    wait_quiet();
    check_rx_context(90, "after a loss with every context busy");

    phase("a gap that times out");
    set_reorder_timeout(2);
    send_pw(15, 1);
    send_pw(15, 3);
    send_pw(15, 4);
    wait_sources_idle();
    begin
      ref_frame out[$];
      model.skip_gap(15, cycle, out);
      expect_all(pw_board, out);
    end
    wait_clk(260);
    wait_quiet();
    send_pw(15, 5);
    wait_quiet();
    set_reorder_timeout(0);

    phase("bottom labels below LABEL_BASE: the 20-bit difference names the pseudowire");
    set_label_base(20'hffff0);
    send_pw(20, model.rx_contexts[20].expected);
    send_pw(15, model.rx_contexts[15].expected);
    send_pw(16, model.rx_contexts[16].expected);
    send_network(pw_frame(1024, 1, inner_frame(3, 64), 0));
    wait_quiet(2000);
    check_event(pwe_pkg::EV_DECAP_FRAME, "decap frames with labels below LABEL_BASE");
    check_event(pwe_pkg::EV_DECAP_LABEL_DROP, "label drops with labels below LABEL_BASE");
    if (pw_board.outstanding() != 0) begin
      fail($sformatf("%0d frames with labels below LABEL_BASE never left", pw_board.outstanding()));
      pw_board.make_optional();
    end
    set_label_base(20'h01000);

    phase("header, label and control word drops");
    begin
      octets_t b;
      b = pw_frame(2, 11, inner_frame(2, 64), 0);
      b[12] = 8'h86;
      send_network(b);
      b = pw_frame(2, 11, inner_frame(2, 64), 1);
      b[16] = 8'h81;
      b[17] = 8'h00;
      send_network(b);
      b = pw_frame(2, 11, inner_frame(2, 64), 2);
      b[14] = 8'h46;
      send_network(b);
      b = pw_frame(2, 11, inner_frame(2, 64), 2);
      b[20] = 8'h20;
      send_network(b);
      b = pw_frame(2, 11, inner_frame(2, 64), 2);
      b[23] = 8'd6;
      send_network(b);
      b = pw_frame(2, 11, inner_frame(2, 64), 2);
      b[37] = 8'h1a;
      send_network(b);
      b = pw_frame(2, 11, inner_frame(2, 64), 4);
      b[20] = b[20] & 8'hfe;
      send_network(b);
      b = pw_frame(2, 11, inner_frame(2, 64), 7);
      send_network(b);
      b = pw_frame(2, 12, inner_frame(2, 64), 0);
      b[18] = 8'h10;
      send_network(b);
      b = pw_frame(2, 11, inner_frame(2, 8), 0);
      send_network(b);
      b = pw_frame(2, 11, inner_frame(2, 12), 0);
      send_network(b);
      send_network(pw_frame(1100, 1, inner_frame(3, 64), 0));
      set_rx_config(102, rx_entry(0, 1, 1, 1, 1));
      send_network(pw_frame(102, 1, inner_frame(3, 64), 0));
    end
    wait_quiet();
    check_reorder_counters();
  endtask

  // an inner frame of 1,478 bytes fills 47 words, or 6 chunks, so 32 of them leave exactly 64 chunks free
  localparam int FILL_LENGTH = 1478;
  localparam int FILL_FRAMES = 32;

  // the contexts that the rounds give to the older pseudowire
  localparam int OLDER_CONTEXTS [3] = '{23, 23, REORDER_CONTEXTS - 1};

  task send_fill(input int pw, input logic [15:0] first, input int count);
    for (int k = 0; k < count; k++)
      send_pw(pw, first + 16'(k), FILL_LENGTH);
  endtask

  // until net_in holds this many frames, the first of them begun when started is set
  task wait_network_pending(input int frames, input bit started = 0, input int limit = 20000);
    int waited = 0;
    while ((net_source.pending() > frames || (started && !net_source.mid_frame())) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("net_in still holds %0d frames", net_source.pending()));
  endtask

  // The skip can release frames before the last beat of the frame that filled the buffer, so the
  // model takes it while that frame is on the wire.
  task expect_full_skip(input int pw);
    ref_frame out[$];
    model.skip_gap(pw, cycle, out, pwe_pkg::EV_REORDER_FULL_SKIP);
    expect_all(pw_board, out);
  endtask

  task check_full_skips(input string what);
    check_event(pwe_pkg::EV_REORDER_FULL_SKIP, what);
  endtask

  // 32 frames of six chunks behind a gap leave exactly 64 chunks free, and one frame of one chunk more
  // brings the nearly-full skip
  task check_chunks_free(input int pw, input string what);
    logic [15:0] e = model.rx_contexts[pw].expected;
    send_fill(pw, e + 16'd2, FILL_FRAMES);
    wait_quiet(20000);
    wait_clk(400);
    check_full_skips({what, ": no skip with 64 chunks free"});
    send_pw(pw, e + 16'(2 + FILL_FRAMES), 60);
    wait_sources_idle();
    expect_full_skip(pw);
    wait_quiet(20000);
    check_full_skips({what, ": a skip at one chunk more"});
  endtask

  // tm_pw_out stalls, and a context is given back while its released frames wait
  task stall_output();
    tm_pw_ready_pct = 0;
  endtask

  // a flush that needs more than the stalled path holds ends only once tm_pw_out moves again
  task end_stall(input int after_cycles);
    for (int waited = 0; waited < 400 && net_source.busy(); waited++)
      @(posedge clk);
    wait_clk(after_cycles);
    tm_pw_ready_pct = 100;
  endtask

  // a's frames leave once, in order and before b's late frame, which leaves once after b's frames 1 to 8
  task context_after_flush(input int a, input int b, input int b_length);
    set_rx_sequence(a, 1);
    set_rx_sequence(b, 1);
    for (int k = 2; k <= 9; k++)
      send_pw(a, 16'(k), 300);
    wait_quiet();
    stall_output();
    set_rx_sequence(a, 100);
    send_pw(b, 9, b_length);
    end_stall(50);
    for (int k = 1; k <= 8; k++)
      send_pw(b, 16'(k), 300);
    wait_quiet();
    wait_clk(300);
    check_rx_context(a, "after its flush");
    check_rx_context(b, "after it took the flushed context");
  endtask

  typedef enum int {GAP_FILLED, SEQUENCE_COMMAND, GAP_TIMER, BEYOND_WINDOW} context_end_t;

  // frames 256 to 263 wait behind a gap at 255 until the context ends in one of four ways, and the
  // pseudowire's next frames, last first, take a context again while the released ones wait
  task context_after_release(input int pw, input context_end_t how);
    logic [15:0] next = 264;
    set_rx_sequence(pw, 255);
    if (how == GAP_TIMER)
      set_reorder_timeout(2);
    stall_output();
    for (int k = 256; k <= 263; k++)
      send_pw(pw, 16'(k), 1000);
    wait_sources_idle();
    wait_clk(20);
    case (how)
      GAP_FILLED: send_pw(pw, 255, 60);
      SEQUENCE_COMMAND: begin
        set_rx_sequence(pw, 300);
        next = 300;
      end
      GAP_TIMER: begin
        ref_frame out[$];
        wait_clk(300);
        model.skip_gap(pw, cycle, out);
        expect_all(pw_board, out);
        set_reorder_timeout(0);
      end
      default: begin
        send_pw(pw, 355);
        next = 356;
      end
    endcase
    wait_sources_idle();
    wait_clk(100);
    for (int k = 8; k >= 1; k--)
      send_pw(pw, next + 16'(k), 300);
    end_stall(50);
    send_pw(pw, next, 300);
    wait_quiet();
    wait_clk(300);
    check_rx_context(pw, $sformatf("after a context taken again, case %s", how.name()));
  endtask

  // frame 1 releases 2 to 9 while tm_pw_out is stalled and 20 keeps the context, and frames 73 down to 66
  // arrive at offsets 63 to 56, into the slots of those releases
  task slot_after_release(input int pw);
    set_rx_sequence(pw, 1);
    for (int k = 2; k <= 9; k++)
      send_pw(pw, 16'(k), 300);
    send_pw(pw, 20, 300);
    wait_quiet();
    stall_output();
    send_pw(pw, 1, 300);
    wait_sources_idle();
    wait_clk(20);
    for (int k = 73; k >= 66; k--)
      send_pw(pw, 16'(k), 300);
    end_stall(50);
    wait_quiet();
    set_rx_sequence(pw, 100);
    wait_quiet();
    wait_clk(300);
    check_rx_context(pw, "after frames took the slots of releases still to be read");
  endtask

  // buffer nearly full: admission at 64 free chunks, the nearly-full skip, a frame cut short
  task test_buffer();
    setup_network(0, 10 + REORDER_CONTEXTS);
    for (int pw = 60; pw < 63; pw++)
      set_rx_context(pw, rx_entry(1, 1, 1, 1, 1));
    set_ready(100);

    phase("32 frames of six chunks behind a gap leave 64 chunks free, and nothing is skipped");
    set_rx_sequence(1, 1000);
    send_fill(1, 1002, FILL_FRAMES);
    wait_quiet();
    wait_clk(400);
    check_full_skips("no skip with 64 chunks free");
    check_rx_context(1, "with the buffer at 64 free chunks");

    phase("one frame more and then the frame after the gap: a nearly-full skip, and the late frame is stale");
    send_pw(1, 16'(1002 + FILL_FRAMES), FILL_LENGTH);
    send_pw(1, 1001, 8978);
    wait_network_pending(2, 1);
    expect_full_skip(1);
    wait_quiet();
    check_full_skips("one skip");
    check_rx_context(1, "after the nearly-full skip");

    phase("the same fill again waits nowhere and skips nothing, so no chunk leaked");
    begin
      logic [15:0] e = model.rx_contexts[1].expected;
      send_fill(1, e + 16'd2, FILL_FRAMES);
      wait_quiet();
      wait_clk(400);
      check_full_skips("no skip on the second fill");
      send_pw(1, e);
      send_pw(1, e + 16'd1);
      wait_quiet();
      check_rx_context(1, "after the second fill");
    end

    phase("a frame longer than 16,384 bytes after the gap is cut where the buffer runs out and dropped");
    begin
      logic [15:0] e = model.rx_contexts[1].expected;
      send_fill(1, e + 16'd2, FILL_FRAMES);
      send_pw(1, e + 16'd1, 18000);
      wait_network_pending(0);
      wait_clk(2);
      model.reorder[1].slots[e + 16'd1].error = 1;
      expect_full_skip(1);
      wait_quiet();
      send_pw(1, e);
      wait_quiet();
      check_full_skips("a skip after the cut frame");
      check_rx_context(1, "after a cut frame");
    end

    phase("the context taken longest ago skips, not the one with the lowest number");
    send_pw(2, 3);
    wait_quiet();
    wait_clk(200);
    send_fill(3, 3, FILL_FRAMES / 2);
    send_pw(2, 1);
    send_pw(2, 2);
    wait_quiet();
    wait_clk(200);
    send_fill(4, 3, FILL_FRAMES / 2);
    wait_quiet();
    wait_clk(400);
    check_full_skips("no skip with two contexts at 64 free chunks");
    send_pw(4, 16'(3 + FILL_FRAMES / 2), FILL_LENGTH);
    wait_network_pending(1, 1);
    expect_full_skip(3);
    wait_quiet();
    send_pw(3, 2);
    send_pw(3, 16'(3 + FILL_FRAMES / 2));
    send_pw(4, 1);
    send_pw(4, 2);
    wait_quiet();
    check_full_skips("one skip of the older context");

    // The tick count moves every 64 cycles, so the first two rounds, 256 cycles apart, take the
    // older context at ticks that differ in bit 2, two ticks before the younger. The last round gives
    // it the last context. Each pseudowire holds twelve frames of one chunk, so a skip frees a chunk
    // before its context empties and a second context is never skipped.
    phase("two contexts taken ticks apart, at two phases of the tick count and at the last context: the older one skips");
    for (int round = 0; round < 3; round++) begin
      int older = 60;
      int younger = 61;
      int filler = 62;
      logic [15:0] e_older = model.rx_contexts[older].expected;
      logic [15:0] e_younger = model.rx_contexts[younger].expected;
      logic [15:0] e_filler = model.rx_contexts[filler].expected;
      for (int pw = 10; pw < 10 + OLDER_CONTEXTS[round]; pw++)
        send_pw(pw, model.rx_contexts[pw].expected + 16'd1);
      wait_quiet();
      while (cycle % 512 != 256 * (round % 2))
        @(posedge clk);
      for (int k = 1; k <= 12; k++)
        send_pw(older, e_older + 16'(k), 200);
      if (round == 2)
        for (int pw = 10; pw < 10 + OLDER_CONTEXTS[round]; pw++)
          send_pw(pw, model.rx_contexts[pw].expected);
      wait_clk(128);
      for (int k = 1; k <= 12; k++)
        send_pw(younger, e_younger + 16'(k), 200);
      if (round != 2)
        for (int pw = 10; pw < 10 + OLDER_CONTEXTS[round]; pw++)
          send_pw(pw, model.rx_contexts[pw].expected);
      send_fill(filler, e_filler + 16'd1, FILL_FRAMES - 4);
      wait_quiet();
      wait_clk(400);
      send_pw(filler, e_filler + 16'(FILL_FRAMES - 3), 100);
      wait_network_pending(1, 1);
      expect_full_skip(older);
      wait_quiet();
      send_pw(younger, e_younger);
      send_pw(filler, e_filler);
      wait_quiet();
    end
    check_full_skips("one skip in each round");
    for (int pw = 1; pw < 5; pw++)
      check_rx_context(pw, "after the buffer tests");
    for (int pw = 60; pw < 63; pw++)
      check_rx_context(pw, "after the rounds of two contexts");

    phase("a context given back by a flush while tm_pw_out is stalled is taken by another pseudowire");
    for (int pw = 70; pw < 76; pw++)
      set_rx_context(pw, rx_entry(1, 1, 1, 1, 1));
    context_after_flush(70, 71, 300);
    context_after_flush(72, 73, 8000);
    check_chunks_free(74, "after contexts taken again");

    phase("a context given back while tm_pw_out is stalled is taken again by its own pseudowire");
    for (int how = GAP_FILLED; how <= BEYOND_WINDOW; how++)
      context_after_release(75, context_end_t'(how));
    check_chunks_free(74, "after one pseudowire took its context again");

    phase("frames take the slots of releases that wait while tm_pw_out is stalled");
    slot_after_release(75);
    check_chunks_free(74, "after frames took the slots of waiting releases");
    check_reorder_counters();
  endtask

  // in each context macro, the entry whose low eight bits are all ones and the eight that lack one of them
  function void macro_neighbours(output int pws[$]);
    pws.delete();
    for (int m = 0; m < 4; m++) begin
      pws.push_back(256 * m + 255);
      for (int k = 0; k < 8; k++)
        pws.push_back(256 * m + (255 ^ (1 << k)));
    end
  endfunction

  // bursts of frame 2 on one pseudowire more than there are contexts, each ended by the frames 1, or by
  // sequence commands in every eighth
  task test_bursts();
    int count = REORDER_CONTEXTS + 1;
    watchdog_cycles = 400000;
    setup_network(0, count);
    for (int pw = 100; pw < 105; pw++)
      set_rx_context(pw, rx_entry(1, 1, 1, 1, 1));
    set_ready(100);

    phase($sformatf("bursts of %0d frames: %0d buffered, only the last one forwarded at once", count,
                    REORDER_CONTEXTS));
    for (int burst = 0; burst < 24; burst++) begin
      logic [15:0] next [int];
      next.delete();
      for (int i = 0; i < count; i++) begin
        int pw = (burst * 7 + i) % count;
        next[pw] = model.rx_contexts[pw].expected;
        send_pw(pw, next[pw] + 16'd1, 60, (burst + i) % 8);
      end
      wait_quiet(5000);
      check_event(pwe_pkg::EV_REORDER_NO_CONTEXT, $sformatf("no context after burst %0d", burst));
      check_event(pwe_pkg::EV_REORDER_BUFFERED, $sformatf("buffered after burst %0d", burst));
      if (burst % 8 == 7) begin
        foreach (next[pw])
          if (model.reorder.exists(pw))
            set_rx_sequence(pw, next[pw] + 16'd2);
      end else begin
        foreach (next[pw])
          send_pw(pw, next[pw], 60, pw % 8);
      end
      wait_quiet(5000);
    end

    phase("a context given back by a flush while tm_pw_out is stalled is taken by another pseudowire");
    context_after_flush(100, 101, 300);
    context_after_flush(102, 103, 8000);
    check_chunks_free(104, "after contexts taken again");
    check_reorder_counters();
  endtask

  // context memories by address, the gap timer of every context, and the second slot-pointer macro
  task test_contexts();
    int pws[$];
    int first = 20;
    int last = 20 + REORDER_CONTEXTS - 1;
    macro_neighbours(pws);
    setup_network(first, REORDER_CONTEXTS);
    set_template(0, template_mpls(0, 0));
    set_ready(100);

    phase("receive and transmit contexts whose addresses differ in one bit keep their own words");
    foreach (pws[i]) begin
      bit all_ones = pws[i] % 256 == 255;
      set_rx_context(pws[i], rx_entry(1, all_ones, all_ones, 1, 1));
      set_tx_new(pws[i], tx_entry(0, 0, all_ones, all_ones, 0, 0, 20'h30000 + 20'(pws[i])));
    end
    foreach (pws[i]) begin
      send_pw(pws[i], 1, 60 + i);
      send_transmit(pws[i], ethernet(48'h0200_0000_0500 + 48'(i), 48'h0200_0000_1000, 60 + i));
    end
    wait_quiet();
    foreach (pws[i])
      if (pws[i] % 256 == 255) begin
        check_rx_context(pws[i], "after one frame");
        check_tx_sequence(pws[i]);
      end

    phase("every context waits on a gap, one across the wrap, and each gap is skipped 7 to 8 ticks after it began");
    begin
      longint start;
      longint sent;
      longint matched;
      set_reorder_timeout(8);
      set_rx_sequence(last, 65534);
      start = cycle;
      for (int pw = first; pw <= last; pw++)
        send_pw(pw, pw == last ? 1 : 2);
      wait_sources_idle();
      sent = cycle;
      for (int pw = first; pw <= last; pw++) begin
        ref_frame out[$];
        model.skip_gap(pw, cycle, out);
        expect_all(pw_board, out);
      end
      matched = pw_board.matched;
      wait_clk(int'(start + 7 * 64 - cycle));
      if (pw_board.matched != matched)
        fail($sformatf("%0d frames released within 7 ticks of their gap", pw_board.matched - matched));
      wait_clk(int'(sent + 8 * 64 + 100 - cycle));
      if (pw_board.outstanding() != 0)
        fail($sformatf("%0d gaps not skipped within 8 ticks", pw_board.outstanding()));
      wait_quiet();
      set_reorder_timeout(0);
    end

    // The first round writes the second macro an even number of cycles before the read, and the
    // second, with the write queued behind another, an odd number.
    phase("a slot-pointer write to the second macro, then a release from the first at the same word");
    for (int round = 0; round < 2; round++) begin
      for (int pw = first; pw < last - round; pw++)
        send_pw(pw, model.rx_contexts[pw].expected + 16'd1);
      wait_quiet();
      for (int pw = last - round; pw <= last; pw++)
        send_pw(pw, model.rx_contexts[pw].expected + 16'd1);
      send_pw(first, model.rx_contexts[first].expected);
      wait_quiet();
      for (int pw = first + 1; pw <= last; pw++)
        send_pw(pw, model.rx_contexts[pw].expected);
      wait_quiet();
    end
    for (int pw = first; pw <= last; pw++)
      check_rx_context(pw, "after the context tests");
    check_reorder_counters();
  endtask

  // One pseudowire releases a run of buffered frames while a second buffers frames behind a gap and a
  // third sends swapped pairs, so each of the third's first frames is released as soon as it is written.
  task release_round(input int run_frames, input int run_length, input int written_lengths[$],
                     input int pair_length, input bit stale_first = 0);
    logic [15:0] run = model.rx_contexts[1].expected;
    logic [15:0] written = model.rx_contexts[2].expected;
    logic [15:0] pair = model.rx_contexts[3].expected;
    for (int k = 1; k <= run_frames; k++)
      send_pw(1, run + 16'(k), run_length);
    send_pw(1, run, 60);
    foreach (written_lengths[i]) begin
      send_pw(2, written + 16'(i + 1), written_lengths[i]);
      if (stale_first)
        send_pw(3, pair - 16'd5, 20);
      send_pw(3, pair + 16'(2 * i + 1), pair_length);
      send_pw(3, pair + 16'(2 * i), 20);
    end
    send_pw(2, written, 60);
  endtask

  // frames still expected after the bound
  task expect_released(input string what, input int limit, output int lost);
    int waited = 0;
    wait_sources_idle(limit);
    while (pw_board.outstanding() != 0 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    lost = pw_board.outstanding();
    foreach (pw_board.queues[k]) begin
      ref_frame waiting[$] = pw_board.queues[k];
      foreach (waiting[i])
        if (!waiting[i].optional)
          fail($sformatf("%s: %s has not left %0d cycles after the last input", what, waiting[i].note, limit));
    end
  endtask

  // A frame left behind is released by the pseudowire's next frame, so that the next case starts with
  // its context empty.
  task release_left_behind(input int pw, input int lost);
    if (lost == 0)
      return;
    tm_pw_ready_pct = 100;
    send_pw(pw, model.rx_contexts[pw].expected + 16'd1, 60);
    wait_quiet(2000);
  endtask

  // Returns a third of a cycle after an edge. A frame pushed then is offered from the next edge and taken
  // at the one after.
  task wait_cycle(input longint target);
    while (cycle < target) begin
      @(posedge clk);
      #(period_ns * 0.3);
    end
  endtask

  // Frames 156 to 164 wait behind 155 with tm_pw_out stalled. Frame 155 starts at t0, 165 to 169 are
  // offered from t0 + 3, 13, 18, 35 and 96, and the output runs from t0 + 65.
  task release_behind_last_write(input int pw, output int lost);
    int numbers [5] = '{165, 166, 167, 168, 169};
    int offsets [5] = '{3, 13, 18, 35, 96};
    int lengths [5] = '{148, 108, 239, 217, 97};
    tb_frame gap_frame;
    longint t0;
    set_rx_sequence(pw, 155);
    stall_output();
    for (int k = 156; k <= 164; k++)
      send_pw(pw, 16'(k), 101 + 55 * (k - 156));
    wait_sources_idle();
    wait_clk(20);
    gap_frame = net_source.push(pw_frame(pw, 155, inner_frame(pw, 40)), 40'd0);
    do begin
      @(posedge clk);
      #(period_ns * 0.3);
    end while (gap_frame.first_cycle == 0);
    t0 = gap_frame.first_cycle;
    foreach (numbers[i]) begin
      if (offsets[i] > 65) begin
        wait_cycle(t0 + 64);
        tm_pw_ready_pct = 30;
      end
      wait_cycle(t0 + offsets[i] - 1);
      send_pw(pw, 16'(numbers[i]), lengths[i], numbers[i] == 169 ? 5 : 0);
    end
    expect_released("frames 155 to 169", 2000, lost);
    release_left_behind(pw, lost);
  endtask

  // A run waits behind a gap with tm_pw_out stalled, the gap frame releases it, and one more frame follows
  // after the delay. From 30 cycles after that frame the output takes a beat in about three cycles of ten,
  // and from 120 cycles later in every cycle.
  task release_trial(input int pw, input int run_frames, input int delay, output int lost);
    logic [15:0] e = model.rx_contexts[pw].expected;
    tb_frame last;
    // An inner frame of four words under an MPLS header without UDP can end its write in the cycle in
    // which its release is decided.
    int format = $urandom_range(7) & 5;
    stall_output();
    for (int k = 1; k <= run_frames; k++)
      send_pw(pw, e + 16'(k), random_length(300, 540));
    wait_sources_idle();
    wait_clk(20);
    send_pw(pw, e, random_length(200, 300));
    last = net_source.push(pw_frame(pw, e + 16'(run_frames + 1), inner_frame(pw, random_length(97, 128)), format),
                           40'd0, 0, delay);
    for (int waited = 0; waited < 2000 && last.last_cycle == 0; waited++)
      @(posedge clk);
    wait_clk(30);
    tm_pw_ready_pct = 30;
    wait_clk(120);
    tm_pw_ready_pct = 100;
    expect_released($sformatf("run of %0d, last frame %0d cycles after the gap", run_frames, delay), 2000, lost);
    release_left_behind(pw, lost);
  endtask

  // runs of 4 to 12 frames against delays of 0 to 60 cycles, each delay three times
  localparam int RELEASE_TRIALS = 183;

  // releases right behind buffer, link and slot-pointer writes
  task test_release();
    setup_network(0, 4);
    set_ready(100);

    phase("a run released while frames of 17 words and of 3 or 4 words are buffered and swapped pairs arrive");
    for (int round = 0; round < 16; round++) begin
      int lengths[$];
      for (int i = 0; i < 6; i++)
        lengths.push_back(i % 2 == 0 ? 520 : 96 + round % 3);
      release_round(8 + round % 5, 64, lengths, 40);
      wait_quiet();
    end

    phase("the same with a stale frame ahead of each pair, so that each pair's decisions wait for a last beat");
    for (int round = 0; round < 8; round++) begin
      int lengths[$];
      for (int i = 0; i < 6; i++)
        lengths.push_back(i % 2 == 0 ? 520 : 96 + round % 3);
      release_round(8 + round % 5, 64, lengths, 40, 1);
      wait_quiet();
    end

    phase("short frames take the chunks of a released run again");
    for (int round = 0; round < 8; round++) begin
      int lengths[$];
      for (int i = 0; i < 10; i++)
        lengths.push_back(60);
      release_round(12, 60, lengths, 20);
      wait_quiet();
    end

    phase("a frame becomes the next to release while its last words are written, with tm_pw_out backed up");
    begin
      int lost;
      int cases_lost = 0;
      set_rx_context(4, rx_entry(1, 1, 1, 1, 1));
      release_behind_last_write(4, lost);
      cases_lost += lost != 0;
      for (int trial = 0; trial < RELEASE_TRIALS; trial++) begin
        release_trial(4, 4 + trial % 9, trial % 61, lost);
        cases_lost += lost != 0;
      end
      set_ready(100);
      if (cases_lost != 0)
        fail($sformatf("%0d of %0d cases left a frame behind", cases_lost, RELEASE_TRIALS + 1));
    end
    check_reorder_counters();
  endtask

  // an MPLS header of one label and the control word, as format 0 of pw_frame builds it
  localparam int PW_HEADER_BYTES = 22;

  // sequence numbers run from 1 to 65535, so a step across the wrap skips 0
  function logic [15:0] sequence_ahead(input logic [15:0] number, input int steps);
    return 16'((int'(number) - 1 + steps) % 65535 + 1);
  endfunction

  // tm_pw_out takes a beat in about one cycle of 25, on a pattern that no seed changes
  logic [31:0] sparse_state;

  function void sparse_ready_step();
    sparse_state ^= sparse_state << 13;
    sparse_state ^= sparse_state >> 17;
    sparse_state ^= sparse_state << 5;
    tm_pw_ready_pct = sparse_state % 25 == 0 ? 100 : 0;
  endfunction

  task wait_cycle_sparse(input longint target);
    while (cycle < target) begin
      @(posedge clk);
      #(period_ns * 0.3);
      sparse_ready_step();
    end
  endtask

  // lost frames are reported once, then forgotten
  task forget_lost(input int lost);
    if (lost == 0)
      return;
    pw_board.make_optional();
    pw_board.drop_optional();
  endtask

  task check_error_drops(input logic [31:0] earlier, input int errored, input string what);
    logic [31:0] after;
    counter_read(pwe_pkg::EV_REORDER_ERROR_DROP, after);
    if (after - earlier != 32'(errored))
      fail($sformatf("%s: EV_REORDER_ERROR_DROP rose by %0d, want %0d", what, after - earlier, errored));
  endtask

  task check_sequence_state(input int pw, input logic [15:0] expected, input logic [2:0] stale_run,
                            input string what);
    rx_context_t c = model.rx_context_read(pw);
    if (c.expected != expected || c.stale_run != stale_run)
      fail($sformatf("%s: the model holds expected %0d and stale run %0d for pseudowire %0d, want %0d and %0d",
                     what, c.expected, c.stale_run, pw, expected, stale_run));
    check_rx_context(pw, what);
  endtask

  // net_in frame sizes with their headers, and the errored frames of b with their offsets from t0
  localparam int DISCARD_RUN_BYTES [12] = '{84, 429, 213, 120, 356, 172, 298, 96, 401, 250, 147, 333};
  localparam int DISCARD_NUMBERS [9] = '{703, 1402, 369, 1231, 1678, 213, 263, 524, 1243};
  localparam int DISCARD_OFFSETS [9] = '{29, 34, 153, 420, 444, 469, 492, 514, 538};
  localparam int DISCARD_BYTES [9] = '{148, 201, 116, 180, 133, 167, 122, 190, 155};
  localparam int DISCARD_READY_FROM = 530;

  // directed case of errored frames behind a backed-up release
  task discard_directed(input int a, input int b, output bit failed);
    int lost;
    int errors_before = bench_errors;
    int misplaced_before = pw_board.errors;
    tb_frame gap_frame;
    tb_frame errored[$];
    logic [31:0] drops_before;
    longint t0;
    string starts;
    set_rx_sequence(a, 1);
    set_rx_sequence(b, 1);
    counter_read(pwe_pkg::EV_REORDER_ERROR_DROP, drops_before);
    tm_pw_ready_pct = 100;
    for (int k = 2; k <= 13; k++)
      send_pw(a, 16'(k), DISCARD_RUN_BYTES[k - 2] - PW_HEADER_BYTES);
    wait_quiet();
    if (!model.reorder.exists(a))
      fail("directed case: frames 2 to 13 took no context");

    sparse_state = 32'h2545_f491;
    wait_cycle_sparse(cycle + 2);
    gap_frame = net_source.push(pw_frame(a, 1, inner_frame(a, 68 - PW_HEADER_BYTES)), 40'd0);
    errored.push_back(net_source.push(pw_frame(a, 532, inner_frame(a, 684 - PW_HEADER_BYTES)), 40'd0, 1));
    do
      wait_cycle_sparse(cycle + 1);
    while (gap_frame.first_cycle == 0);
    t0 = gap_frame.first_cycle;

    foreach (DISCARD_NUMBERS[i]) begin
      if (DISCARD_OFFSETS[i] > DISCARD_READY_FROM) begin
        wait_cycle_sparse(t0 + DISCARD_READY_FROM);
        tm_pw_ready_pct = 100;
        wait_cycle(t0 + DISCARD_OFFSETS[i] - 1);
      end else begin
        wait_cycle_sparse(t0 + DISCARD_OFFSETS[i] - 1);
      end
      errored.push_back(net_source.push(pw_frame(b, 16'(DISCARD_NUMBERS[i]),
                                                 inner_frame(b, DISCARD_BYTES[i] - PW_HEADER_BYTES)), 40'd0, 1));
    end
    expect_released("directed case, frames 1 to 13", 2000, lost);

    forget_lost(lost);
    wait_clk(100);
    check_error_drops(drops_before, errored.size(), "directed case");
    check_sequence_state(a, 14, 0, "directed case, a after its run");
    check_sequence_state(b, 1, 0, "directed case, b after its errored frames");

    starts = "";
    foreach (errored[i])
      starts = {starts, $sformatf(" %0d", errored[i].first_cycle - t0)};
    $display("directed case: errored frames started at t0 +%s", starts);
    $display("directed case: %0d frames lost, %0d out of place, %0d failed checks", lost,
             pw_board.errors - misplaced_before, bench_errors - errors_before - lost);
    failed = bench_errors + pw_board.errors != errors_before + misplaced_before;
  endtask

  // one trial with random lengths, numbers and spacing
  task discard_trial(input int trial, input int pw, input int others[$], output bit failed);
    int lost;
    int errors_before = bench_errors;
    int misplaced_before = pw_board.errors;
    int checked = others[trial % others.size()];
    logic [15:0] e = 16'($urandom_range(65535, 1));
    int run = $urandom_range(14, 8);
    int count = $urandom_range(12, 6);
    int own_first = $urandom_range(1);
    int own_other = $urandom_range(count - 1, 1);
    logic [31:0] drops_before;
    logic [63:0] earlier [int];
    tb_frame last;
    set_rx_sequence(pw, e);
    counter_read(pwe_pkg::EV_REORDER_ERROR_DROP, drops_before);
    foreach (others[i])
      earlier[others[i]] = model.rx_context_read(others[i]);

    tm_pw_ready_pct = 100;
    for (int k = 1; k <= run; k++)
      send_pw(pw, sequence_ahead(e, k), random_length(84, 429) - PW_HEADER_BYTES);
    wait_quiet();

    tm_pw_ready_pct = 4;
    wait_clk($urandom_range(4));
    send_pw(pw, e, random_length(68, 100) - PW_HEADER_BYTES);
    for (int i = 0; i < count; i++) begin
      int target = others[$urandom_range(others.size() - 1)];
      logic [15:0] number = sequence_ahead(model.rx_contexts[target].expected, 64 + $urandom_range(32000));
      int gap = i == 0 ? $urandom_range(3) : $urandom_range(60);
      if ((i == 0 && own_first) || i == own_other) begin
        target = pw;
        number = sequence_ahead(e, run + 65 + $urandom_range(30000));
      end
      last = net_source.push(pw_frame(target, number, inner_frame(target, random_length(116, 700) - PW_HEADER_BYTES)),
                             40'd0, 1, gap);
    end
    for (int waited = 0; waited < 8000 && last.last_cycle == 0; waited++)
      @(posedge clk);
    wait_clk($urandom_range(40));
    tm_pw_ready_pct = 100;
    expect_released($sformatf("trial %0d", trial), 2000, lost);
    forget_lost(lost);

    wait_clk(100);
    check_error_drops(drops_before, count, $sformatf("trial %0d", trial));
    check_sequence_state(pw, sequence_ahead(e, run + 1), 0, $sformatf("trial %0d, the run's pseudowire", trial));
    begin
      rx_context_t c = earlier[checked];
      check_sequence_state(checked, c.expected, c.stale_run,
                           $sformatf("trial %0d, a pseudowire without a context", trial));
    end
    $display("discard trial %0d: run of %0d, %0d errored frames, %0d frames lost, %0d out of place, %0d failed checks",
             trial, run, count, lost, pw_board.errors - misplaced_before,
             bench_errors - errors_before - lost);
    failed = bench_errors + pw_board.errors != errors_before + misplaced_before;
  endtask

  localparam int DISCARD_TRIALS = 14;

  // errored frames beyond the window while releases back up behind tm_pw_out
  task test_discard();
    bit directed_failed;
    bit failed;
    int trials_failed = 0;
    int others[$];
    setup_network(0, 2 + DISCARD_TRIALS);
    for (int pw = 40; pw < 44; pw++) begin
      set_rx_context(pw, rx_entry(1, 1, 1, 1, 1));
      set_rx_sequence(pw, 16'($urandom_range(65535, 1)), 3'(pw % 7));
      others.push_back(pw);
    end
    set_rx_context(60, rx_entry(1, 1, 1, 1, 1));
    set_ready(100);

    phase("errored frames beyond the window of pseudowires with and without a context, behind a backed-up release");
    discard_directed(0, 1, directed_failed);
    check_chunks_free(60, "after the directed case");

    phase("trials with random lengths, numbers and spacing");
    for (int trial = 0; trial < DISCARD_TRIALS; trial++) begin
      discard_trial(trial, 2 + trial, others, failed);
      trials_failed += failed;
    end
    set_ready(100);
    foreach (others[i])
      check_rx_context(others[i], "after the trials, a pseudowire without a context");
    check_chunks_free(60, "after the trials");
    if (directed_failed)
      fail("the directed case failed");
    if (trials_failed != 0)
      fail($sformatf("%0d of %0d trials failed", trials_failed, DISCARD_TRIALS));
    check_reorder_counters();
  endtask

  // stations behind access circuits and pseudowires, learned before traffic starts
  function logic [47:0] access_station(input int ac);
    return 48'h0a00_0000_0100 | 48'(ac);
  endfunction

  function logic [47:0] network_station(input int pw);
    return 48'h0a00_0000_0200 | 48'(pw);
  endfunction

  function int mixed_length();
    int pick = $urandom_range(99);
    if (pick < 40)
      return $urandom_range(127, 64);
    if (pick < 70)
      return $urandom_range(511, 128);
    return $urandom_range(1518, 512);
  endfunction

  // pseudowires 0 to count-1 on both sides, each with its own header format
  task setup_paths(input int count);
    setup_network(0, count);
    set_template(0, template_mpls(0, 0));
    set_template(1, template_mpls(1, 1));
    set_template(2, template_udp(0));
    set_template(3, template_udp(1));
    for (int pw = 0; pw < count; pw++) begin
      case (pw % 4)
        0: set_tx_new(pw, tx_entry(0, 0, 1, 1, 0, 0, 20'h20000 + 20'(pw)));
        1: set_tx_new(pw, tx_entry(1, 2, 1, 1, 0, 1, 20'h20000 + 20'(pw)));
        2: set_tx_new(pw, tx_entry(2, 7, 1, 1, 1, 0, 20'h20000 + 20'(pw)));
        default: set_tx_new(pw, tx_entry(3, 8, pw % 8 != 3, 1, 1, 1, 20'h20000 + 20'(pw)));
      endcase
    end
  endtask

  task learn_stations(input int count);
    for (int i = 0; i < count; i++) begin
      send_access(i, 1, ethernet(48'hffff_ffff_ffff, access_station(i), 64), 0, 24);
      send_network(pw_frame(i, model.rx_contexts[i].expected, ethernet(48'hffff_ffff_ffff, network_station(i), 64)), 0, 24);
    end
    settle();
  endtask

  // a frame on pseudowire pw from its station, numbered by the caller
  function octets_t station_pw_frame(input int pw, input logic [15:0] number, input int length,
                                               input int access_count, input int pw_count);
    int pick = $urandom_range(9);
    logic [47:0] destination;
    if (pick < 6)
      destination = access_station($urandom_range(access_count - 1));
    else if (pick < 8)
      destination = 48'h0200_00ff_0000 | 48'($urandom_range(4095));
    else
      destination = network_station($urandom_range(pw_count - 1));
    return pw_frame(pw, number, ethernet(destination, network_station(pw), length), pw % 8);
  endfunction

  function octets_t station_access_frame(input int ac, input int length, input int access_count,
                                                   input int pw_count);
    int pick = $urandom_range(9);
    logic [47:0] destination;
    if (pick < 5)
      destination = network_station($urandom_range(pw_count - 1));
    else if (pick < 8)
      destination = access_station($urandom_range(access_count - 1));
    else if (pick < 9)
      destination = 48'h0200_00fe_0000 | 48'($urandom_range(4095));
    else
      destination = 48'hffff_ffff_ffff;
    return ethernet(destination, access_station(ac), length);
  endfunction

  // sustained traffic on all three paths
  task test_workload();
    localparam int STATIONS = 16;
    logic [15:0] next [STATIONS];
    int bytes_queued [3] = '{0, 0, 0};
    int budget = 32 * 2600;
    longint start;
    real gbps [3];
    real lowest;
    setup_paths(STATIONS);
    set_ready(100);
    learn_stations(STATIONS);
    foreach (next[pw])
      next[pw] = model.rx_contexts[pw].expected;

    phase("queue enough frames to keep every input busy for the whole window");
    while (bytes_queued[0] < budget) begin
      int ac = $urandom_range(STATIONS - 1);
      int length = mixed_length();
      send_access(ac, 1, station_access_frame(ac, length, STATIONS, STATIONS));
      bytes_queued[0] += length;
    end
    while (bytes_queued[1] < budget) begin
      int pw = $urandom_range(STATIONS - 1);
      int length = mixed_length();
      if ($urandom_range(9) == 0) begin
        send_network(station_pw_frame(pw, next[pw] + 16'd1, length, STATIONS, STATIONS));
        send_network(station_pw_frame(pw, next[pw], length, STATIONS, STATIONS));
        next[pw] += 2;
        bytes_queued[1] += 2 * length;
      end else begin
        send_network(station_pw_frame(pw, next[pw], length, STATIONS, STATIONS));
        next[pw] += 1;
        bytes_queued[1] += length;
      end
    end
    while (bytes_queued[2] < budget) begin
      int pw = $urandom_range(STATIONS - 1);
      int length = mixed_length();
      send_transmit(pw, ethernet(network_station(pw), access_station($urandom_range(STATIONS - 1)), length));
      bytes_queued[2] += length;
    end
    start = cycle;
    acc_source.first_taken_cycle = -1;
    net_source.first_taken_cycle = -1;
    tm_source.first_taken_cycle = -1;
    ac_board.line_bytes = 0;
    pw_board.line_bytes = 0;
    net_board.line_bytes = 0;
    ac_board.line_frames = 0;
    pw_board.line_frames = 0;
    net_board.line_frames = 0;
    wait_quiet();

    phase("line rate of each path: 20 bytes of preamble and gap a frame, over the window from first input to last output");
    gbps[0] = 8.0 * (ac_board.line_bytes + 20 * ac_board.line_frames) /
              ((tm_ac_sink.last_cycle - acc_source.first_taken_cycle + 1) * period_ns);
    gbps[1] = 8.0 * (pw_board.line_bytes + 20 * pw_board.line_frames) /
              ((tm_pw_sink.last_cycle - net_source.first_taken_cycle + 1) * period_ns);
    gbps[2] = 8.0 * (net_board.line_bytes + 20 * net_board.line_frames) /
              ((net_out_sink.last_cycle - tm_source.first_taken_cycle + 1) * period_ns);
    $display("acc_in to tm_ac_out %0.1f Gb/s over %0d frames", gbps[0], ac_board.line_frames);
    $display("net_in to tm_pw_out %0.1f Gb/s over %0d frames", gbps[1], pw_board.line_frames);
    $display("tm_in to net_out %0.1f Gb/s over %0d frames", gbps[2], net_board.line_frames);
    lowest = gbps[0];
    foreach (gbps[i])
      if (gbps[i] < lowest)
        lowest = gbps[i];
    $display("FIGURE gbps_each_way %0.1f", lowest);
    $display("FIGURE cycles %0d", cycle - start);
    if (lowest < 200.0)
      fail($sformatf("sustained rate %0.1f Gb/s is below 200", lowest));
    check_counter(pwe_pkg::EV_LEARN_QUEUE_DROP, 0, "learn queue drops");
  endtask

  // no entry for this key in any of its four ways
  task check_not_learned(input logic [7:0] inst, input logic [47:0] address, input string what);
    for (int w = 0; w < 4; w++) begin
      logic [127:0] data;
      table_read(3, (w << 11) | mac_row({inst, address}, w), data, 3);
      if (data[0] && data[77:22] == {inst, address})
        fail($sformatf("%s: %h learned in way %0d", what, address, w));
    end
  endtask

  // errored frames on every input, cut-through and buffered
  task test_errors();
    logic [47:0] bad = 48'h0200_0bad_0001;
    logic [47:0] moved = 48'h0200_0bad_0002;
    setup_paths(8);
    set_ready(75);
    learn_stations(8);

    phase("access: long errored frames leave with the error bit and teach nothing");
    send_access(1, 1, ethernet(48'h0200_00fe_0001, moved, 64));
    settle();
    send_access(2, 1, ethernet(network_station(3), bad, 1518), 1);
    send_access(3, 1, ethernet(48'h0200_00fe_0002, moved, 1200), 1, 0, 20);
    send_access(4, 1, ethernet(access_station(5), 48'h0200_0bad_0003, 40), 1);
    send_access(4, 1, ethernet(access_station(5), 48'h0200_0bad_0004, 33), 1);
    send_access(5, 1, ethernet(access_station(6), access_station(5), 700));
    settle();
    check_not_learned(1, bad, "errored access frame");
    check_not_learned(1, 48'h0200_0bad_0003, "short errored access frame");
    send_access(6, 1, ethernet(bad, access_station(6), 64));
    send_access(6, 1, ethernet(moved, access_station(6), 64));
    settle();

    phase("network: an errored frame in order is cut through, a buffered one is dropped at release");
    send_network(pw_frame(1, model.rx_contexts[1].expected,
                          ethernet(access_station(2), 48'h0200_0bad_0011, 1400), 1), 1);
    begin
      logic [15:0] e = model.rx_contexts[2].expected;
      send_network(pw_frame(2, e + 16'd2, ethernet(access_station(2), network_station(2), 300), 2));
      send_network(pw_frame(2, e + 16'd1, ethernet(access_station(2), 48'h0200_0bad_0012, 900), 2), 1);
      send_network(pw_frame(2, e + 16'd3, ethernet(access_station(3), network_station(2), 200), 2), 1);
      send_network(pw_frame(2, e, ethernet(access_station(3), network_station(2), 100), 2));
      send_network(pw_frame(2, e + 16'd4, ethernet(access_station(3), network_station(2), 100), 2));
    end
    settle();
    check_not_learned(1, 48'h0200_0bad_0011, "errored network frame cut through");
    check_not_learned(1, 48'h0200_0bad_0012, "errored network frame buffered");

    // the delays bring the two learns within a cycle of each other, in either order
    phase("new source addresses on both receive paths, the access frame delayed by 0 to 23 cycles");
    set_ready(100);
    for (int delay = 0; delay < 24; delay++) begin
      int pw = delay % 8;
      send_access(pw, 1, ethernet(access_station(7), 48'h0200_0dd0_0000 | 48'(delay), 300), 0, delay);
      send_network(pw_frame(pw, model.rx_contexts[pw].expected, ethernet(access_station(6), 48'h0200_0ee0_0000 | 48'(delay), 300)));
      wait_quiet();
    end
    settle();
    set_ready(75);
    begin
      logic [15:0] e = model.rx_contexts[3].expected;
      send_network(pw_frame(3, e + 16'd200, ethernet(access_station(2), network_station(3), 300), 3), 1);
      send_network(pw_frame(3, e - 16'd3, ethernet(access_station(2), network_station(3), 300), 3), 1);
      send_network(pw_frame(3, e - 16'd2, ethernet(access_station(2), network_station(3), 300), 3));
      wait_quiet();
      check_rx_context(3, "after errored stale and beyond-window frames");
      send_network(pw_frame(3, e, ethernet(access_station(2), network_station(3), 300), 3));
    end
    wait_quiet();
    check_rx_context(3, "after a clean frame in order");

    phase("transmit: a one-beat errored frame is dropped, longer ones keep their number");
    for (int i = 0; i < 12; i++)
      send_transmit(i % 8, ethernet(network_station(1), access_station(2), i % 3 == 0 ? 28 : 60 + 50 * i), 0, i % 2);
    wait_quiet();
    for (int pw = 0; pw < 8; pw++)
      check_tx_sequence(pw);
    check_event(pwe_pkg::EV_ENCAP_ERROR_DROP, "encap error drops");
    check_event(pwe_pkg::EV_ENCAP_FRAME, "encap frames");
    check_event(pwe_pkg::EV_REORDER_ERROR_DROP, "reorder error drops");
    check_event(pwe_pkg::EV_LEARN_WRITE, "learn writes");
    check_reorder_counters();
  endtask

  // every configured table word, to compare across a reset
  typedef logic [127:0] words_t[$];

  task read_tables(input int pws, output words_t words);
    logic [127:0] data;
    words.delete();
    table_read(4, 1, data, 3);
    words.push_back(data);
    table_read(5, 1, data, 2);
    words.push_back(data);
    for (int t = 0; t < 4; t++)
      for (int w = 0; w < 3; w++) begin
        table_read(2, (t << 2) | w, data);
        words.push_back(data);
      end
    for (int pw = 0; pw < pws; pw++) begin
      table_read(0, pw, data, 2);
      words.push_back(data);
      table_read(1, pw, data, 2);
      words.push_back(data);
    end
  endtask

  task check_register(input logic [15:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(addr, value);
    if (value !== expected)
      fail($sformatf("%s reads %h, want %h", what, value, expected));
  endtask

  // take the sequence halves that frames in flight at a reset may or may not have written
  task adopt_sequences(input int pws);
    for (int pw = 0; pw < pws; pw++) begin
      logic [127:0] data;
      table_read(0, pw, data, 2);
      if (data[63:32] !== model.rx_contexts[pw][63:32])
        fail($sformatf("receive context %0d configuration %h changed across reset, want %h", pw, data[63:32],
                       model.rx_contexts[pw][63:32]));
      model.rx_contexts[pw][31:0] = data[31:0];
      table_read(1, pw, data, 2);
      if (data[63:16] !== model.tx_contexts[pw][63:16])
        fail($sformatf("transmit context %0d configuration %h changed across reset, want %h", pw, data[63:16],
                       model.tx_contexts[pw][63:16]));
      model.tx_contexts[pw].sequence_number = data[15:0];
    end
  endtask

  // rst_n alone with every input and output mid-frame and reorder contexts holding chunks
  task test_reset_traffic();
    words_t before_words;
    words_t after_words;
    int waited;
    setup_paths(8);
    learn_stations(8);

    phase("contexts with buffered frames, then long frames everywhere under back-pressure");
    for (int pw = 0; pw < 6; pw++)
      for (int k = 2; k < 6; k++)
        send_pw(pw, model.rx_contexts[pw].expected + 16'(k), 600);
    wait_quiet();
    set_ready(25);
    for (int i = 0; i < 6; i++) begin
      send_access(i, 1, station_access_frame(i, 1500, 8, 8));
      send_network(station_pw_frame(7, model.rx_contexts[7].expected + 16'(i), 1500, 8, 8));
      send_transmit(i, ethernet(network_station(1), access_station(2), 1500));
    end
    waited = 0;
    while (!(acc_source.mid_frame() && net_source.mid_frame() && tm_source.mid_frame() &&
             tm_ac_sink.in_frame && tm_pw_sink.in_frame && net_out_sink.in_frame) && waited < 4000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 4000)
      fail("inputs and outputs were never all mid-frame");
    clk_reset(20);
    wait_block_ready();

    phase("the remaining frames meet forward_enable = 0 and are dropped whole");
    wait_sources_idle();
    wait_clk(100);
    check_register(16'h0004, 0, "CTRL after reset");
    check_register(16'h0008, 0, "LABEL_BASE after reset");
    check_register(16'h000c, 32'h0100, "REORDER_TIMEOUT after reset");
    check_register(16'h0010, 0, "AGE_PERIOD after reset");
    check_event(pwe_pkg::EV_ACC_DISABLED_DROP, "access frames dropped while disabled");
    check_event(pwe_pkg::EV_NET_DISABLED_DROP, "network frames dropped while disabled");
    check_event(pwe_pkg::EV_TM_DISABLED_DROP, "transmit frames dropped while disabled");
    check_counter(pwe_pkg::EV_DECAP_FRAME, 0, "decap frames after reset");
    check_mac(0, mac_row({8'd1, access_station(3)}, 0), '0, "swept MAC entry");

    phase("tables keep their contents; sequence fields may hold the updates of frames in flight");
    adopt_sequences(8);
    set_ctrl(1, 1);
    set_label_base(20'h01000);
    set_reorder_timeout(0);
    set_ready(60);
    learn_stations(8);

    phase("R6: reorder contexts start free, so every chunk is owned once");
    for (int round = 0; round < 4; round++)
      for (int pw = 0; pw < 8; pw++) begin
        logic [15:0] e = model.rx_contexts[pw].expected;
        for (int k = 5; k >= 0; k--)
          send_network(station_pw_frame(pw, e + 16'(round * 6 + k), 200 + 100 * k, 8, 8));
      end
    wait_quiet();

    phase("a reset asserted just before a clock edge leaves every table as it was");
    read_tables(4, before_words);
    set_mac(1, mac_row({8'd1, 48'h0200_1111_2222}, 1), mac_entry(1, 48'h0200_1111_2222, {1'b0, 10'd9}, 1));
    fork
      clk_reset(3, 1);
      begin
        wait (rst_n === 1'b0);
        wait_clk(3);
        send_access(1, 1, ethernet(access_station(2), access_station(1), 30));
        send_network(pw_frame(2, model.rx_contexts[2].expected, inner_frame(2, 40)));
        send_transmit(3, ethernet(network_station(3), access_station(1), 30));
      end
    join
    wait_block_ready();

    phase("frames offered through the reset and the sweep are taken once and dropped while disabled");
    wait_sources_idle();
    wait_clk(40);
    check_event(pwe_pkg::EV_ACC_DISABLED_DROP, "access frames offered through the sweep");
    check_event(pwe_pkg::EV_NET_DISABLED_DROP, "network frames offered through the sweep");
    check_event(pwe_pkg::EV_TM_DISABLED_DROP, "transmit frames offered through the sweep");
    read_tables(4, after_words);
    foreach (before_words[i])
      if (before_words[i] !== after_words[i])
        fail($sformatf("table word %0d changed across a reset: %h, was %h", i, after_words[i], before_words[i]));
    check_mac(1, mac_row({8'd1, 48'h0200_1111_2222}, 1), '0, "static entry after reset");

    phase("traffic again after the second reset");
    adopt_sequences(8);
    set_ctrl(1, 1);
    set_label_base(20'h01000);
    set_reorder_timeout(0);
    learn_stations(8);
    for (int i = 0; i < 20; i++) begin
      send_access(i % 8, 1, station_access_frame(i % 8, mixed_length(), 8, 8));
      send_transmit(i % 8, ethernet(network_station(1), access_station(2), mixed_length()));
      send_network(station_pw_frame(i % 8, model.rx_contexts[i % 8].expected + 16'(i / 8), 300, 8, 8));
    end
    wait_quiet();

    phase("with test_mode at 1 rst_n reaches the registers directly, so tready falls at the first edge");
    test_mode = 1'b1;
    wait_clk(4);
    fork
      clk_reset(3);
      begin
        wait (rst_n === 1'b0);
        @(posedge clk);
        #(period_ns * 0.1);
        if (acc_in_tready !== 1'b0 || net_in_tready !== 1'b0 || tm_in_tready !== 1'b0)
          fail("an input tready is still high an edge after rst_n fell in test_mode");
      end
    join
    wait_block_ready();
    test_mode = 1'b0;
    check_register(16'h0004, 0, "CTRL after a reset in test_mode");
  endtask

  // presetn alone and rst_n alone during pending accesses, each followed by an access in the first cycle
  task test_reset_apb();
    logic [31:0] data;
    bit slverr;
    phase("register map: reset values, read-only words, errors for unmapped addresses and bad table requests");
    check_register(16'h0000, 32'h5057_4531, "ID");
    check_register(16'h000c, 32'h0000_0100, "REORDER_TIMEOUT");
    reg_write(16'h0000, 32'hffff_ffff);
    check_register(16'h0000, 32'h5057_4531, "ID after a write");
    reg_write(16'h0008, 32'hffff_ffff);
    check_register(16'h0008, 32'h000f_ffff, "LABEL_BASE");
    reg_write(16'h0020, 32'hffff_ffff);
    check_register(16'h0020, 32'h0000_1fff, "TABLE_INDEX");
    forget_table_registers();
    check_register(16'h0024, 0, "TABLE_CMD");
    begin
      logic [15:0] unmapped [5] = '{16'h0014, 16'h0006, 16'h0040, 16'h0164, 16'h8000};
      logic [31:0] bad_commands [4] = '{32'h0000_0106, 32'h0000_0007, 32'h0000_0104, 32'h0000_0001};
      logic [12:0] bad_index [4] = '{13'd0, 13'd0, 13'd256, 13'd1024};
      foreach (unmapped[i]) begin
        apb_access(i % 2, unmapped[i], 32'h1234_5678, data, slverr);
        if (!slverr)
          fail($sformatf("access of unmapped address %h ended without PSLVERR", unmapped[i]));
      end
      reg_write(16'h0030, 32'h0bad_0bad);
      foreach (bad_commands[i]) begin
        reg_write(16'h0020, bad_index[i]);
        apb_access(1, 16'h0024, bad_commands[i], data, slverr);
        if (!slverr)
          fail($sformatf("table command %h at index %0d ended without PSLVERR", bad_commands[i], bad_index[i]));
      end
      check_register(16'h0030, 32'h0bad_0bad, "TABLE_DATA0 after refused table commands");
      forget_table_registers();
    end
    setup_paths(8);
    learn_stations(8);
    reg_write(16'h0034, 32'h1357_9bdf);

    phase("presetn alone while traffic runs: a handed-over write completes, the next access is not disturbed");
    set_ready(80);
    for (int i = 0; i < 120; i++) begin
      send_access(i % 8, 1, station_access_frame(i % 8, mixed_length(), 8, 8));
      send_transmit(i % 8, ethernet(network_station(1), access_station(2), mixed_length()));
      send_network(station_pw_frame(i % 8, model.rx_contexts[i % 8].expected + 16'(i / 8), 200, 8, 8));
    end
    for (int trial = 0; trial < 6; trial++) begin
      logic [31:0] value = 32'hc0de_0000 + 32'(trial);
      reg_write(16'h0030, 32'h0bad_0000);
      @(posedge pclk);
      fork
        apb_access(1, 16'h0030, value, data, slverr);
        begin
          repeat (2 + trial % 3) @(posedge pclk);
          #(pclk_period_ns * 0.3);
          presetn = 1'b0;
          apb_psel <= 1'b0;
          apb_penable <= 1'b0;
          repeat (3 + trial / 3) @(posedge pclk);
          #(pclk_period_ns * 0.4);
          presetn = 1'b1;
        end
      join
      // the first cycle after the reset ends
      apb_access(0, 16'h0034, 0, data, slverr);
      if (slverr || data !== 32'h1357_9bdf)
        fail($sformatf("read after presetn (trial %0d) gave %h, PSLVERR %0d", trial, data, slverr));
      reg_read(16'h0030, data);
      if (data !== value)
        fail($sformatf("write handed over before presetn (trial %0d) left %h, want %h", trial, data, value));
    end

    phase("a slow table read, with presetn while it waits for its acknowledge");
    for (int trial = 0; trial < 3; trial++) begin
      reg_write(16'h0020, 1);
      @(posedge pclk);
      fork
        apb_access(1, 16'h0024, 32'h0000_0004, data, slverr);
        begin
          repeat (2 + trial) @(posedge pclk);
          #(pclk_period_ns * 0.3);
          presetn = 1'b0;
          apb_psel <= 1'b0;
          apb_penable <= 1'b0;
          repeat (3) @(posedge pclk);
          #(pclk_period_ns * 0.4);
          presetn = 1'b1;
        end
      join
      apb_access(0, 16'h0020, 0, data, slverr);
      if (slverr || data !== 32'd1)
        fail($sformatf("read after presetn during a table read gave %h, PSLVERR %0d", data, slverr));
      reg_read(16'h0034, data);
      if (data !== model.instances[1][63:32])
        fail($sformatf("table read across presetn left TABLE_DATA1 %h, want %h", data, model.instances[1][63:32]));
      reg_write(16'h0034, 32'h1357_9bdf);
    end
    wait_quiet();

    phase("rst_n alone during a handed-over access: PSLVERR, no hang, then PSLVERR until the block is ready");
    for (int trial = 0; trial < 3; trial++) begin
      real delay_ns [3] = '{0.1, 3.0, 6.0};
      bit ended_with_error;
      reg_write(16'h0020, 12);
      fork
        begin
          apb_access(trial == 1 ? 0 : 1, trial == 1 ? 16'h0024 : 16'h0010, trial == 1 ? 32'h0000_0003 : 32'h0,
                  data, ended_with_error);
          if (!ended_with_error && trial < 2)
            fail($sformatf("access cut by rst_n %0.1f ns after its setup edge ended without PSLVERR", delay_ns[trial]));
        end
        begin
          @(posedge pclk);
          #(delay_ns[trial]);
          clk_reset(4 + 3 * trial, 0, 1);
        end
      join
      apb_access(0, 16'h0000, 0, data, slverr);
      if (!slverr)
        fail("access in the first cycle after rst_n ended without PSLVERR while the table is swept");
      wait_block_ready();
      adopt_sequences(8);
    end
    set_ctrl(1, 1);
    set_label_base(20'h01000);
    set_reorder_timeout(0);
    learn_stations(8);
    for (int i = 0; i < 24; i++) begin
      send_access(i % 8, 1, station_access_frame(i % 8, mixed_length(), 8, 8));
      send_transmit(i % 8, ethernet(network_station(1), access_station(2), mixed_length()));
      send_network(station_pw_frame(i % 8, model.rx_contexts[i % 8].expected + 16'(i / 8), 200, 8, 8));
    end
  endtask

  // random traffic on every port with changing back-pressure
  task test_random();
    localparam int STATIONS = 8;
    logic [15:0] next [STATIONS + 1];
    tx_context_t c;
    setup_paths(STATIONS);
    set_rx_context(STATIONS, rx_entry(1, 1, 0, 1, 1));
    set_instance(2, instance_entry(1, 0, 1, 1, {1'b1, 10'd3}, {1'b0, 10'd4}));
    c = tx_entry(0, 0, 1, 1, 0, 0, 20'h2ffff);
    c.valid = 0;
    set_tx_new(STATIONS, c);
    learn_stations(STATIONS);
    foreach (next[pw])
      next[pw] = model.rx_contexts[pw].expected;

    phase("frames of every kind under random back-pressure");
    for (int i = 0; i < 150; i++) begin
      int ac = $urandom_range(STATIONS - 1);
      int pw = $urandom_range(STATIONS - 1);
      int pick = $urandom_range(99);
      int gap = $urandom_range(3) == 0 ? $urandom_range(12) : 0;
      octets_t b;

      // access side: stations, new sources, short and errored frames, a point-to-point instance
      if (pick < 5)
        send_access(ac, 1, ethernet(access_station($urandom_range(STATIONS - 1)), 48'h0200_0c00_0000 | 48'(i), 70), 0,
                    gap, 20);
      else if (pick < 8)
        send_access(ac, 1, ethernet(network_station(pw), access_station(ac), $urandom_range(11, 1)), 0, gap);
      else if (pick < 12)
        send_access(ac, 2, station_access_frame(ac, mixed_length(), STATIONS, STATIONS), 0, gap, 20);
      else
        send_access(ac, 1, station_access_frame(ac, mixed_length(), STATIONS, STATIONS), pick > 95, gap, 10);

      // network side: in order, swapped pairs, duplicates, stale numbers, unsequenced frames, header drops
      pick = $urandom_range(99);
      if (pick < 10) begin
        send_network(station_pw_frame(pw, next[pw] + 16'd1, mixed_length(), STATIONS, STATIONS), 0, gap, 10);
        send_network(station_pw_frame(pw, next[pw], mixed_length(), STATIONS, STATIONS), pick < 2, 0, 10);
        next[pw] += 2;
      end else if (pick < 13) begin
        send_network(station_pw_frame(pw, next[pw] + 16'd1, 100, STATIONS, STATIONS), 0, gap);
        send_network(station_pw_frame(pw, next[pw] + 16'd1, 100, STATIONS, STATIONS));
        send_network(station_pw_frame(pw, next[pw], 100, STATIONS, STATIONS));
        next[pw] += 2;
      end else if (pick < 16) begin
        send_network(station_pw_frame(pw, next[pw] - 16'd5, 90, STATIONS, STATIONS), pick == 15, gap);
      end else if (pick < 20) begin
        send_network(station_pw_frame(STATIONS, 16'(pick), mixed_length(), STATIONS, STATIONS), 0, gap);
      end else if (pick < 22) begin
        b = station_pw_frame(pw, next[pw], 80, STATIONS, STATIONS);
        b[12] = 8'h86;
        send_network(b, 0, gap);
      end else begin
        send_network(station_pw_frame(pw, next[pw], mixed_length(), STATIONS, STATIONS), pick > 96, gap, 10);
        next[pw] += 1;
      end

      // transmit side: every template kind, a pseudowire not set up, errored frames, lengths that differ
      pick = $urandom_range(99);
      b = ethernet(network_station(pw), access_station(ac), pick < 10 ? $urandom_range(63, 20) : mixed_length());
      if (pick > 95)
        send_transmit(STATIONS, b, -1, 0, gap);
      else if (pick > 90)
        send_transmit(pw, b, -1, 1, gap);
      else if (pick > 85)
        send_transmit(pw, b, b.size() + $urandom_range(64) - 32, 0, gap, 20);
      else
        send_transmit(pw, b, -1, 0, gap, 10);
    end
    while (acc_source.busy() || net_source.busy() || tm_source.busy()) begin
      tm_ac_ready_pct = $urandom_range(100, 10);
      tm_pw_ready_pct = $urandom_range(100, 10);
      net_out_ready_pct = $urandom_range(100, 10);
      wait_clk($urandom_range(300, 20));
    end
    set_ready(100);
    wait_quiet();

    phase("counters and sequence fields");
    for (int pw = 0; pw < STATIONS; pw++) begin
      check_rx_context(pw, "after random traffic");
      check_tx_sequence(pw);
    end
    begin
      logic [31:0] queue_drops;
      counter_read(pwe_pkg::EV_LEARN_QUEUE_DROP, queue_drops);
      for (int ev = 0; ev < pwe_pkg::EVENTS; ev++)
        if (ev != pwe_pkg::EV_LEARN_QUEUE_DROP && (ev != pwe_pkg::EV_LEARN_WRITE || queue_drops == 0))
          check_event(ev, $sformatf("event %0d", ev));
    end
  endtask

  task run_test();
    case (test_name)
      "encap": test_encap();
      "mac": test_mac();
      "reorder": test_reorder();
      "buffer": test_buffer();
      "contexts": test_contexts();
      "workload": test_workload();
      "errors": begin
        test_errors();
        test_discard();
      end
      "reset_traffic": test_reset_traffic();
      "reset_apb": test_reset_apb();
      "random": test_random();
      "release": test_release();
      "discard": test_discard();
      "bursts": test_bursts();
      default: fail($sformatf("no test named %s", test_name));
    endcase
  endtask

  // end of a run
  task drain(input int limit_cycles = 20000);
    int waited = 0;
    while (waited < limit_cycles &&
           (acc_source.busy() || net_source.busy() || tm_source.busy() ||
            ac_board.outstanding() != 0 || pw_board.outstanding() != 0 || net_board.outstanding() != 0)) begin
      @(posedge clk);
      waited++;
    end
    repeat (64) @(posedge clk);
  endtask

  task finish_run();
    drain();
    ac_board.report_missing();
    pw_board.report_missing();
    net_board.report_missing();
    bench_errors += ac_board.errors + pw_board.errors + net_board.errors;
    bench_errors += tm_ac_sink.errors + tm_pw_sink.errors + net_out_sink.errors;
    bench_errors += acc_source.errors + net_source.errors + tm_source.errors;
    $display("run %s: tm_ac_out %0d frames, tm_pw_out %0d frames, net_out %0d frames, %0d cycles",
             test_name, ac_board.matched, pw_board.matched, net_board.matched, cycle);
    if (bench_errors != 0) begin
      $display("BENCH FAIL (%0d errors)", bench_errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

endclass
