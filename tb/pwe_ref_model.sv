package pwe_ref_model;

  typedef byte unsigned octets_t[$];

  // a frame that the block is to send, with what else may stand in its place
  class ref_frame;
    int key;
    octets_t bytes;
    logic [39:0] fields;
    logic [39:0] other_fields[$];
    octets_t other_bytes[$];
    bit error;
    bit optional;
    bit ordered;
    int order;
    int line_bytes;
    string note;
  endclass

  // mac entry, table id 3 bits 77:0
  typedef struct packed {
    logic [55:0] key;
    logic [6:0] reserved;
    logic [10:0] destination;
    logic [1:0] age;
    logic is_static;
    logic valid;
  } mac_entry_t;

  // instance entry, table id 4 bits 67:0
  typedef struct packed {
    logic [11:0] reserved_high;
    logic [10:0] network_destination;
    logic [10:0] access_destination;
    logic [22:0] reserved_low;
    logic [7:0] flood_list;
    logic point_to_point;
    logic learn;
    logic valid;
  } instance_entry_t;

  // transmit context, table id 1 bits 63:0
  typedef struct packed {
    logic valid;
    logic cw;
    logic seq;
    logic udp;
    logic vlan;
    logic [3:0] words;
    logic [2:0] tc;
    logic [19:0] label;
    logic [7:0] template_index;
    logic [7:0] ttl;
    logic [15:0] sequence_number;
  } tx_context_t;

  // sequence numbers skip 0
  function automatic logic [15:0] next_sequence(input logic [15:0] x);
    return x == 16'hffff ? 16'd1 : x + 16'd1;
  endfunction

  function automatic logic [15:0] ip_checksum(input logic [15:0] words [10]);
    logic [31:0] sum = 0;
    foreach (words[k]) begin
      sum += words[k];
      sum = (sum & 32'hffff) + (sum >> 16);
    end
    return ~sum[15:0];
  endfunction

  // receive context, table id 0 bits 63:0
  typedef struct packed {
    logic valid;
    logic [19:0] zero_high;
    logic control_word;
    logic sequencing;
    logic learn;
    logic [7:0] instance_id;
    logic [12:0] zero_low;
    logic [2:0] stale_run;
    logic [15:0] expected;
  } rx_context_t;

  localparam int REORDER_WINDOW = 64;

  // decapsulation outcome
  typedef enum int {DECAP_PASS, DECAP_HEADER_DROP, DECAP_LABEL_DROP, DECAP_CW_DROP} decap_status_t;

  // a frame waiting in a reorder context
  class held_frame;
    logic [15:0] number;
    octets_t bytes;
    bit error;
    logic [7:0] inst;
    bit learn;
  endclass

  class reorder_context;
    held_frame slots [int];
    logic [15:0] expected;
    logic [2:0] stale_run;
    logic [31:0] taken_sequence_half;
  endclass

  // offset of a number from the expected one over 1..65535
  function automatic int sequence_offset(input logic [15:0] number, input logic [15:0] expected);
    int e = expected == 0 ? 65535 : int'(expected);
    return (int'(number) - e + 65535) % 65535;
  endfunction

  localparam int MAC_ROTATION [4] = '{0, 17, 31, 45};

  function automatic logic [10:0] mac_row(input logic [55:0] key, input int way);
    logic [55:0] r;
    r = MAC_ROTATION[way] == 0 ? key : (key << MAC_ROTATION[way]) | (key >> (56 - MAC_ROTATION[way]));
    return r[10:0] ^ r[21:11] ^ r[32:22] ^ r[43:33] ^ r[54:44] ^ {10'b0, r[55]};
  endfunction

  function automatic logic [47:0] mac_at(const ref octets_t bytes, input int offset);
    logic [47:0] mac = '0;
    for (int i = 0; i < 6; i++)
      if (offset + i < bytes.size())
        mac = {mac[39:0], bytes[offset + i]};
      else
        mac = {mac[39:0], 8'h00};
    return mac;
  endfunction

  // descriptor fields, tuser bits 41:2
  function automatic logic [39:0] descriptor(input bit flood, input logic [10:0] destination, input logic [7:0] inst,
                                             input logic [7:0] flood_list, input bit split_horizon,
                                             input logic [10:0] source);
    return {source, split_horizon, flood_list, inst, destination, flood};
  endfunction

  // the mac table and the forwarding decision
  class mac_model;
    mac_entry_t entries [4][2048];
    mac_entry_t earlier [4][2048];
    longint settle [4][2048];
    longint settle_cycles = 600;
    int learn_writes;
    int static_drops;
    int age_outs;

    function void clear();
      foreach (entries[w, r]) begin
        entries[w][r] = '0;
        earlier[w][r] = '0;
        settle[w][r] = 0;
      end
    endfunction

    function void write(int way, int row, mac_entry_t entry, longint at);
      if (settle[way][row] <= at)
        earlier[way][row] = entries[way][row];
      settle[way][row] = at + settle_cycles;
      entries[way][row] = entry;
    endfunction

    // a lookup sees each row as it is now or, while a write to it settles, as it was
    function void lookup(input logic [55:0] key, input longint at, input bit old_view,
                         output bit hit, output int way, output mac_entry_t entry);
      hit = 0;
      way = 0;
      entry = '0;
      for (int w = 0; w < 4; w++) begin
        mac_entry_t e;
        int row = mac_row(key, w);
        e = (old_view && settle[w][row] > at) ? earlier[w][row] : entries[w][row];
        if (e.valid && e.key == key) begin
          hit = 1;
          way = w;
          entry = e;
          return;
        end
      end
    endfunction

    function bit unsettled(input logic [55:0] key, input longint at);
      for (int w = 0; w < 4; w++)
        if (settle[w][mac_row(key, w)] > at)
          return 1;
      return 0;
    endfunction

    // the learn engine's decision on the set as it stands
    function void learn(input logic [55:0] key, input logic [10:0] source, input longint at);
      int free_way = -1;
      int victim = -1;
      int victim_age = -1;
      mac_entry_t fresh;
      fresh = '0;
      fresh.key = key;
      fresh.destination = source;
      fresh.valid = 1;
      for (int w = 0; w < 4; w++) begin
        int row = mac_row(key, w);
        mac_entry_t e = entries[w][row];
        if (e.valid && e.key == key) begin
          if (e.is_static)
            return;
          if (e.destination == source) begin
            if (e.age != 0) begin
              e.age = 0;
              write(w, row, e, at);
            end
            return;
          end
          write(w, row, fresh, at);
          learn_writes++;
          return;
        end
      end
      for (int w = 3; w >= 0; w--) begin
        mac_entry_t e = entries[w][mac_row(key, w)];
        if (!e.valid)
          free_way = w;
      end
      if (free_way >= 0) begin
        write(free_way, mac_row(key, free_way), fresh, at);
        learn_writes++;
        return;
      end
      for (int w = 0; w < 4; w++) begin
        mac_entry_t e = entries[w][mac_row(key, w)];
        if (!e.is_static && int'(e.age) > victim_age) begin
          victim = w;
          victim_age = e.age;
        end
      end
      if (victim < 0) begin
        static_drops++;
        return;
      end
      write(victim, mac_row(key, victim), fresh, at);
      learn_writes++;
    endfunction
  endclass

  // the block's reference model
  class pwe_model;
    bit forward_enable;
    bit learn_enable;
    logic [19:0] label_base;
    logic [15:0] reorder_timeout;
    logic [15:0] age_period;

    mac_model mac;
    instance_entry_t instances [256];
    logic [63:0] flood_members [256];

    tx_context_t tx_contexts [1024];
    byte unsigned templates [256][48];
    tx_context_t tx_previous [1024];
    longint tx_change_start [1024];
    longint tx_change_end [1024];

    // each event counter lies between these counts, where the order of requests is free
    int events_low [pwe_pkg::EVENTS];
    int events_high [pwe_pkg::EVENTS];

    function void count(int event_bit, int low = 1, int high = 1);
      events_low[event_bit] += low;
      events_high[event_bit] += high;
    endfunction

    int reorder_contexts;

    function new(int reorder_contexts);
      this.reorder_contexts = reorder_contexts;
      mac = new();
      clk_reset();
    endfunction

    function void clk_reset();
      forward_enable = 0;
      learn_enable = 0;
      label_base = 0;
      reorder_timeout = 16'h0100;
      age_period = 0;
      mac.clear();
      mac.learn_writes = 0;
      mac.static_drops = 0;
      mac.age_outs = 0;
      foreach (events_low[i]) begin
        events_low[i] = 0;
        events_high[i] = 0;
      end
      foreach (reorder[pw])
        rx_contexts[pw][31:0] = reorder[pw].taken_sequence_half;
      reorder.delete();
      release_busy.delete();
      flush_waits.delete();
    endfunction

    // forwarding of one frame at the resolver; an empty list means a drop
    function void resolve(input octets_t bytes, input logic [7:0] inst, input logic [10:0] source, input bit from_pw,
                          input bit learn_allowed, input bit error, input longint at, input longint learn_at,
                          output bit forwarded,
                          output logic [39:0] fields, output logic [39:0] others[$], output bit maybe_dropped);
      instance_entry_t entry = instances[inst];
      logic [47:0] destination_mac = mac_at(bytes, 0);
      logic [47:0] source_mac = mac_at(bytes, 6);
      bit short_frame = bytes.size() < 12;
      bit outcome_forward[2];
      logic [39:0] outcome_fields[2];
      int views;

      others.delete();
      maybe_dropped = 0;
      if (!entry.valid) begin
        forwarded = 0;
        return;
      end

      // the destination lookup, as the table is now and as it was earlier writes still settling
      views = mac.unsettled({inst, destination_mac}, at) ? 2 : 1;
      for (int v = 0; v < views; v++) begin
        bit hit;
        int way;
        mac_entry_t found;
        bit flood;
        logic [10:0] destination;
        mac.lookup({inst, destination_mac}, at, v == 1, hit, way, found);
        if (entry.point_to_point) begin
          flood = 0;
          destination = from_pw ? entry.network_destination : entry.access_destination;
        end else if (short_frame || destination_mac[40] || !hit) begin
          flood = 1;
          destination = (hit && !short_frame) ? found.destination : 11'd0;
        end else begin
          flood = 0;
          destination = found.destination;
        end
        outcome_forward[v] = 1;
        if (!flood && destination == source)
          outcome_forward[v] = 0;
        if (!flood && from_pw && destination[10])
          flood = 1;
        if (flood && ((from_pw && flood_members[entry.flood_list][31:0] == 0) ||
                      (!from_pw && flood_members[entry.flood_list] == 0)))
          outcome_forward[v] = 0;
        outcome_fields[v] = descriptor(flood, destination, inst, entry.flood_list, from_pw, source);
        if (short_frame && flood && hit && !entry.point_to_point)
          others.push_back(descriptor(flood, found.destination, inst, entry.flood_list, from_pw, source));
      end

      forwarded = outcome_forward[0];
      fields = outcome_fields[0];
      if (views == 2) begin
        if (outcome_forward[1] != outcome_forward[0]) begin
          maybe_dropped = 1;
          forwarded = 1;
          if (!outcome_forward[0])
            fields = outcome_fields[1];
        end else if (outcome_forward[1] && outcome_fields[1] != outcome_fields[0]) begin
          others.push_back(outcome_fields[1]);
        end
      end
      begin
        bit may_flood = 0;
        bit may_unicast = 0;
        bit certain;
        for (int v = 0; v < views; v++)
          if (outcome_forward[v]) begin
            may_flood |= outcome_fields[v][0];
            may_unicast |= !outcome_fields[v][0];
          end
        certain = !maybe_dropped && (may_flood ^ may_unicast);
        if (may_flood)
          count(pwe_pkg::EV_RESOLVER_FLOOD, certain, 1);
        if (may_unicast)
          count(pwe_pkg::EV_RESOLVER_UNICAST, certain, 1);
      end

      // learning from the source address
      if (learn_enable && entry.learn && !entry.point_to_point && learn_allowed && !short_frame &&
          !source_mac[40] && !error)
        mac.learn({inst, source_mac}, source, learn_at);
    endfunction

    function void access_in(octets_t bytes, int ac, int inst, bit error, longint first_at, longint last_at,
                            ref ref_frame out[$]);
      bit forwarded;
      bit maybe_dropped;
      logic [39:0] fields;
      logic [39:0] others[$];
      ref_frame f;
      if (!forward_enable) begin
        count(pwe_pkg::EV_ACC_DISABLED_DROP);
        return;
      end
      count(pwe_pkg::EV_ACCESS_FRAME);
      resolve(bytes, inst, {1'b0, 10'(ac)}, 0, 1, error, first_at, last_at, forwarded, fields, others, maybe_dropped);
      if (!forwarded)
        return;
      f = new();
      f.key = 0;
      f.bytes = bytes;
      f.fields = fields;
      f.other_fields = others;
      f.error = error;
      f.optional = maybe_dropped;
      f.line_bytes = bytes.size();
      f.note = $sformatf("access frame from ac %0d at cycle %0d", ac, first_at);
      out.push_back(f);
    endfunction

    // receive side
    rx_context_t rx_contexts [1024];
    reorder_context reorder [int];
    longint release_busy [int];
    int ordered_count;

    // a frame still being written when a sequence command flushes its pseudowire, by pseudowire
    longint flush_waits [int];
    bit flush_waits_beyond [int];

    // writing and writing_since give the net_in frame on the wire and the cycle of its first beat
    function void rx_context_write(int pw, logic [63:0] data, bit seq, longint at, ref ref_frame out[$],
                                   input octets_t writing, input longint writing_since);
      if (!seq) begin
        rx_contexts[pw] = {data[63:32], rx_contexts[pw][31:0]};
        return;
      end
      if (reorder.exists(pw)) begin
        if (writing_since >= 0)
          wait_for_frame(pw, writing, writing_since);
        flush(pw, at, out);
      end
      rx_contexts[pw] = {rx_contexts[pw][63:32], data[31:0]};
    endfunction

    // the flush releases that frame in order if it was taken into the buffer
    function void wait_for_frame(int pw, octets_t bytes, longint first_at);
      int frame_pw;
      logic [15:0] number;
      int header_length;
      int d;
      if (decapsulate(bytes, frame_pw, number, header_length) != DECAP_PASS || frame_pw != pw)
        return;
      if (!rx_contexts[pw].sequencing || !rx_contexts[pw].control_word || number == 0)
        return;
      d = sequence_offset(number, reorder[pw].expected);
      if (d == 0 || d >= 32768 || reorder[pw].slots.exists(number))
        return;
      flush_waits[pw] = first_at;
      flush_waits_beyond[pw] = d >= REORDER_WINDOW;
    endfunction

    // what an apb read of a receive context shows
    function logic [63:0] rx_context_read(int pw);
      rx_context_t c = rx_contexts[pw];
      if (reorder.exists(pw)) begin
        c.expected = reorder[pw].expected;
        c.stale_run = reorder[pw].stale_run;
      end
      return c;
    endfunction

    function decap_status_t decapsulate(const ref octets_t b, output int pw, output logic [15:0] number,
                                        output int header_length);
      int p = 12;
      int ethertype;
      int bottom = -1;
      logic [19:0] label;
      logic [19:0] offset;
      rx_context_t c;
      pw = 0;
      number = 0;
      header_length = 0;
      if (b.size() < 14)
        return DECAP_HEADER_DROP;
      ethertype = {b[12], b[13]};
      if (ethertype == 16'h8100) begin
        if (b.size() < 18)
          return DECAP_HEADER_DROP;
        ethertype = {b[16], b[17]};
        p = 16;
      end
      p += 2;
      if (ethertype == 16'h0800) begin
        if (b.size() < p + 28)
          return DECAP_HEADER_DROP;
        if (b[p] != 8'h45 || b[p + 6][5] || b[p + 6][4:0] != 0 || b[p + 7] != 0 || b[p + 9] != 17 ||
            {b[p + 22], b[p + 23]} != 16'd6635)
          return DECAP_HEADER_DROP;
        p += 28;
      end else if (ethertype != 16'h8847) begin
        return DECAP_HEADER_DROP;
      end
      for (int k = 0; k < 3; k++) begin
        if (b.size() < p + 4 * k + 4)
          return DECAP_HEADER_DROP;
        if (b[p + 4 * k + 2][0]) begin
          bottom = p + 4 * k;
          break;
        end
      end
      if (bottom < 0)
        return DECAP_HEADER_DROP;
      header_length = bottom + 4;
      if (b.size() < header_length + 14)
        return DECAP_HEADER_DROP;
      label = {b[bottom], b[bottom + 1], b[bottom + 2][7:4]};
      offset = label - label_base;
      if (offset > 1023)
        return DECAP_LABEL_DROP;
      pw = int'(offset);
      c = rx_contexts[pw];
      if (!c.valid)
        return DECAP_LABEL_DROP;
      if (c.control_word) begin
        header_length += 4;
        if (b.size() < header_length + 14)
          return DECAP_HEADER_DROP;
        if (b[header_length - 4][7:4] != 0)
          return DECAP_CW_DROP;
        number = {b[header_length - 2], b[header_length - 1]};
      end
      return DECAP_PASS;
    endfunction

    // a frame leaves the reorder unit toward the resolver
    function void deliver(int pw, held_frame h, bit ordered, longint at, ref ref_frame out[$], input bit may_drop = 0);
      bit forwarded;
      bit maybe_dropped;
      logic [39:0] fields;
      logic [39:0] others[$];
      ref_frame f;
      resolve(h.bytes, h.inst, {1'b1, 10'(pw)}, 1, h.learn, h.error, at, at, forwarded, fields, others, maybe_dropped);
      if (!forwarded)
        return;
      f = new();
      f.key = pw;
      f.bytes = h.bytes;
      f.fields = fields;
      f.other_fields = others;
      f.error = h.error;
      f.optional = maybe_dropped || may_drop;
      f.ordered = ordered;
      f.order = -1;
      if (ordered) begin
        f.order = ordered_count;
        ordered_count++;
      end
      f.line_bytes = h.bytes.size();
      f.note = $sformatf("frame %0d of pw %0d decided at cycle %0d", h.number, pw, at);
      out.push_back(f);
    endfunction

    // release what is in order, and give the context back when it is empty
    function void release_ready(int pw, longint at, ref ref_frame out[$]);
      reorder_context r = reorder[pw];
      while (r.slots.exists(r.expected)) begin
        held_frame h = r.slots[r.expected];
        r.slots.delete(r.expected);
        if (!release_busy.exists(pw) || release_busy[pw] < at)
          release_busy[pw] = at + 48;
        release_busy[pw] += (h.bytes.size() + 31) / 32 + 2;
        if (h.error)
          count(pwe_pkg::EV_REORDER_ERROR_DROP);
        else
          deliver(pw, h, 0, at, out);
        r.expected = next_sequence(r.expected);
      end
      if (r.slots.size() == 0) begin
        rx_contexts[pw].expected = r.expected;
        rx_contexts[pw].stale_run = r.stale_run;
        reorder.delete(pw);
      end
    endfunction

    // every buffered frame in order, gaps skipped
    function void flush(int pw, longint at, ref ref_frame out[$]);
      reorder_context r;
      if (!reorder.exists(pw))
        return;
      r = reorder[pw];
      while (r.slots.size() != 0) begin
        int nearest = 65535;
        logic [15:0] number;
        foreach (r.slots[n])
          if (sequence_offset(16'(n), r.expected) < nearest) begin
            nearest = sequence_offset(16'(n), r.expected);
            number = 16'(n);
          end
        r.expected = number;
        release_ready(pw, at, out);
        if (!reorder.exists(pw))
          return;
      end
    endfunction

    // the gap timer or a full buffer skips to the next buffered frame
    function void skip_gap(int pw, longint at, ref ref_frame out[$], input int event_bit = pwe_pkg::EV_REORDER_TIMEOUT);
      reorder_context r;
      int nearest = 65535;
      logic [15:0] number;
      if (!reorder.exists(pw))
        return;
      r = reorder[pw];
      foreach (r.slots[n])
        if (sequence_offset(16'(n), r.expected) < nearest) begin
          nearest = sequence_offset(16'(n), r.expected);
          number = 16'(n);
        end
      r.expected = number;
      count(event_bit);
      release_ready(pw, at, out);
    endfunction

    function void network_in(octets_t bytes, bit error, longint first_at, longint last_at, ref ref_frame out[$]);
      decap_status_t status;
      int pw;
      logic [15:0] number;
      int header_length;
      rx_context_t c;
      held_frame h;
      logic [15:0] expected;
      logic [2:0] stale_run;
      int d;
      if (!forward_enable) begin
        count(pwe_pkg::EV_NET_DISABLED_DROP);
        return;
      end
      status = decapsulate(bytes, pw, number, header_length);
      case (status)
        DECAP_HEADER_DROP: count(pwe_pkg::EV_DECAP_HEADER_DROP);
        DECAP_LABEL_DROP: count(pwe_pkg::EV_DECAP_LABEL_DROP);
        DECAP_CW_DROP: count(pwe_pkg::EV_DECAP_CW_DROP);
        default: count(pwe_pkg::EV_DECAP_FRAME);
      endcase
      if (status != DECAP_PASS)
        return;
      c = rx_contexts[pw];
      h = new();
      h.number = number;
      for (int i = header_length; i < bytes.size(); i++)
        h.bytes.push_back(bytes[i]);
      h.error = error;
      h.inst = c.instance_id;
      h.learn = c.learn;

      if (flush_waits.exists(pw) && flush_waits[pw] == first_at) begin
        if (!flush_waits_beyond[pw])
          count(pwe_pkg::EV_REORDER_BUFFERED);
        else if (!error)
          count(pwe_pkg::EV_REORDER_RESYNC, 0, 1);
        if (error)
          count(pwe_pkg::EV_REORDER_ERROR_DROP);
        else
          deliver(pw, h, 0, last_at, out);
        flush_waits.delete(pw);
        return;
      end

      if (!c.sequencing || !c.control_word || number == 0) begin
        count(pwe_pkg::EV_REORDER_IN_ORDER);
        deliver(pw, h, 1, first_at, out);
        return;
      end

      if (reorder.exists(pw)) begin
        expected = reorder[pw].expected;
        stale_run = reorder[pw].stale_run;
      end else begin
        expected = c.expected;
        stale_run = c.stale_run;
      end
      d = sequence_offset(number, expected);

      // stale: dropped, counted in the run when clean, and the eighth clean one resynchronizes
      if (d >= 32768) begin
        if (error) begin
          count(pwe_pkg::EV_REORDER_STALE_DROP);
        end else if (stale_run != 7) begin
          count(pwe_pkg::EV_REORDER_STALE_DROP);
          set_stale_run(pw, stale_run + 3'd1);
        end else begin
          count(pwe_pkg::EV_REORDER_STALE_DROP, 0, 1);
          count(pwe_pkg::EV_REORDER_RESYNC, 0, 1);
          flush(pw, last_at, out);
          rx_contexts[pw].expected = next_sequence(number);
          rx_contexts[pw].stale_run = 0;
        end
        return;
      end

      // beyond the window: held until the last beat
      if (d >= REORDER_WINDOW) begin
        if (error) begin
          count(pwe_pkg::EV_REORDER_ERROR_DROP);
          return;
        end
        count(pwe_pkg::EV_REORDER_RESYNC);
        flush(pw, last_at, out);
        deliver(pw, h, 1, last_at, out);
        rx_contexts[pw].expected = next_sequence(number);
        rx_contexts[pw].stale_run = 0;
        return;
      end

      // a taken slot makes a duplicate
      if (reorder.exists(pw) && reorder[pw].slots.exists(number)) begin
        count(pwe_pkg::EV_REORDER_STALE_DROP);
        return;
      end
      if (!error)
        set_stale_run(pw, 0);

      // in order; right after a release of its pseudowire it may go through the buffer instead
      if (d == 0) begin
        bit either = reorder.exists(pw) || (release_busy.exists(pw) && first_at <= release_busy[pw]);
        if (either) begin
          count(pwe_pkg::EV_REORDER_IN_ORDER, 0, 1);
          count(pwe_pkg::EV_REORDER_BUFFERED, 0, 1);
          if (error)
            count(pwe_pkg::EV_REORDER_ERROR_DROP, 0, 1);
        end else begin
          count(pwe_pkg::EV_REORDER_IN_ORDER);
        end
        deliver(pw, h, !either, first_at, out, either && error);
        if (reorder.exists(pw)) begin
          reorder[pw].expected = next_sequence(number);
          release_ready(pw, last_at, out);
        end else begin
          rx_contexts[pw].expected = next_sequence(number);
        end
        return;
      end

      // in the window
      if (!reorder.exists(pw)) begin
        if (reorder.size() >= reorder_contexts) begin
          count(pwe_pkg::EV_REORDER_NO_CONTEXT);
          deliver(pw, h, 1, first_at, out);
          rx_contexts[pw].expected = next_sequence(number);
          return;
        end
        reorder[pw] = new();
        reorder[pw].expected = expected;
        reorder[pw].stale_run = rx_contexts[pw].stale_run;
        reorder[pw].taken_sequence_half = rx_contexts[pw][31:0];
      end
      count(pwe_pkg::EV_REORDER_BUFFERED);
      reorder[pw].slots[number] = h;
    endfunction

    function void set_stale_run(int pw, logic [2:0] value);
      if (reorder.exists(pw))
        reorder[pw].stale_run = value;
      else
        rx_contexts[pw].stale_run = value;
    endfunction

    // a context write opens a window in which frames may use either configuration
    function void tx_context_write(int pw, logic [63:0] data, bit seq, longint at);
      tx_context_t written = data;
      tx_previous[pw] = tx_contexts[pw];
      tx_change_start[pw] = at;
      tx_change_end[pw] = 64'h7fff_ffff_ffff_ffff;
      if (seq)
        tx_contexts[pw].sequence_number = written.sequence_number;
      else
        tx_contexts[pw] = {data[63:16], tx_contexts[pw].sequence_number};
    endfunction

    function void tx_context_written(int pw, longint at);
      tx_change_end[pw] = at;
    endfunction

    function octets_t encapsulate(tx_context_t ctx, const ref octets_t bytes, input int length,
                                  input logic [15:0] number);
      octets_t out;
      int m = ctx.words > 8 ? 8 : int'(ctx.words);
      int header_length = 14 + 4 * m;
      int o = ctx.vlan ? 18 : 14;
      logic [15:0] total = 16'(header_length - o + 4 + 4 * int'(ctx.cw) + length);
      byte unsigned header [64];
      for (int p = 0; p < 48; p++)
        header[p] = templates[ctx.template_index][p];
      if (ctx.udp) begin
        logic [15:0] words [10];
        logic [15:0] checksum;
        for (int k = 0; k < 10; k++)
          words[k] = {header[o + 2 * k], header[o + 2 * k + 1]};
        words[1] = total;
        words[5] = 0;
        checksum = ip_checksum(words);
        header[o + 2] = total[15:8];
        header[o + 3] = total[7:0];
        header[o + 10] = checksum[15:8];
        header[o + 11] = checksum[7:0];
        header[o + 22] = 8'h19;
        header[o + 23] = 8'heb;
        header[o + 24] = 8'((total - 16'd20) >> 8);
        header[o + 25] = 8'(total - 16'd20);
        header[o + 26] = 8'h00;
        header[o + 27] = 8'h00;
      end
      for (int p = 0; p < header_length; p++)
        out.push_back(header[p]);
      out.push_back(ctx.label[19:12]);
      out.push_back(ctx.label[11:4]);
      out.push_back({ctx.label[3:0], ctx.tc, 1'b1});
      out.push_back(ctx.ttl);
      if (ctx.cw) begin
        out.push_back(8'h00);
        out.push_back(length < 64 ? 8'(length) : 8'h00);
        out.push_back(number[15:8]);
        out.push_back(number[7:0]);
      end
      foreach (bytes[i])
        out.push_back(bytes[i]);
      return out;
    endfunction

    function void transmit_in(octets_t bytes, int pw, int length, bit error, longint first_at, longint last_at,
                              ref ref_frame out[$]);
      tx_context_t ctx;
      logic [15:0] number = 0;
      bit both;
      ref_frame f;
      if (!forward_enable) begin
        count(pwe_pkg::EV_TM_DISABLED_DROP);
        return;
      end
      if (bytes.size() <= 32 && error) begin
        count(pwe_pkg::EV_ENCAP_ERROR_DROP);
        return;
      end
      ctx = tx_contexts[pw];
      both = first_at >= tx_change_start[pw] && first_at <= tx_change_end[pw];
      if (first_at < tx_change_start[pw])
        ctx = {tx_previous[pw][63:16], ctx.sequence_number};
      if (!ctx.valid) begin
        count(pwe_pkg::EV_ENCAP_CONTEXT_DROP);
        return;
      end
      if (ctx.cw && ctx.seq) begin
        number = next_sequence(ctx.sequence_number);
        tx_contexts[pw].sequence_number = number;
      end
      f = new();
      f.key = 0;
      f.bytes = encapsulate(ctx, bytes, length, number);
      if (both && tx_previous[pw][63:16] != ctx[63:16])
        f.other_bytes.push_back(encapsulate({tx_previous[pw][63:16], 16'd0}, bytes, length, number));
      f.error = error;
      f.line_bytes = bytes.size();
      f.note = $sformatf("frame for pw %0d, sequence %0d, from cycle %0d", pw, number, first_at);
      count(pwe_pkg::EV_ENCAP_FRAME);
      out.push_back(f);
    endfunction
  endclass

endpackage
