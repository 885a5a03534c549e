package pwe_tb_stream;

  import pwe_ref_model::*;

  // stimulus frame and its life at an input port
  class tb_frame;
    int id;
    octets_t bytes;
    logic [39:0] fields;
    bit error;
    int gap;
    int bubble_pct;
    int first_epoch;
    int last_epoch;
    longint first_cycle;
    longint last_cycle;
  endclass

  typedef tb_frame frame_q_t[$];

  // one input port: beats out of a frame queue
  class stream_source;
    string name;
    tb_frame frames[$];
    tb_frame done[$];
    int beat_index;
    bit presenting;
    int idle;
    int next_id;
    longint beats_taken;
    longint first_taken_cycle;
    longint last_taken_cycle;
    int errors;

    function new(string name);
      this.name = name;
      beat_index = 0;
      presenting = 0;
      idle = 0;
      errors = 0;
      first_taken_cycle = -1;
    endfunction

    function tb_frame push(octets_t bytes, logic [39:0] fields, bit error = 0, int gap = 0, int bubble_pct = 0);
      tb_frame f = new();
      f.id = next_id++;
      f.bytes = bytes;
      f.fields = fields;
      f.error = error;
      f.gap = gap;
      f.bubble_pct = bubble_pct;
      if (frames.size() == 0 && !presenting)
        idle = gap;
      frames.push_back(f);
      return f;
    endfunction

    function int pending();
      return frames.size();
    endfunction

    function bit busy();
      return frames.size() != 0;
    endfunction

    // a frame is still on the wire while part of it has been taken
    function bit mid_frame();
      return beat_index != 0;
    endfunction

    // called at every clock edge with the handshake seen before the edge
    function void step(input bit taken, input int epoch, input longint cycle,
                       output bit valid, output logic [255:0] data, output logic [31:0] keep,
                       output bit last, output logic [41:0] user);
      tb_frame f;
      int beats;
      if (taken && !presenting) begin
        errors++;
        if (errors <= 20)
          $display("BENCH ERROR %s: a beat was taken at cycle %0d that was never offered", name, cycle);
        taken = 0;
      end
      if (taken) begin
        f = frames[0];
        if (beat_index == 0) begin
          f.first_epoch = epoch;
          f.first_cycle = cycle;
        end
        beats_taken++;
        if (first_taken_cycle < 0)
          first_taken_cycle = cycle;
        last_taken_cycle = cycle;
        beat_index++;
        beats = (f.bytes.size() + 31) / 32;
        if (beat_index == beats) begin
          f.last_epoch = epoch;
          f.last_cycle = cycle;
          done.push_back(f);
          void'(frames.pop_front());
          beat_index = 0;
          if (frames.size() != 0)
            idle = frames[0].gap;
        end
        presenting = 0;
      end

      if (!presenting && frames.size() != 0) begin
        if (idle > 0)
          idle--;
        else if (beat_index != 0 && frames[0].bubble_pct != 0 && $urandom_range(99) < frames[0].bubble_pct)
          presenting = 0;
        else
          presenting = 1;
      end

      valid = presenting;
      data = '0;
      keep = '0;
      last = 0;
      user = '0;
      if (presenting) begin
        f = frames[0];
        beats = (f.bytes.size() + 31) / 32;
        for (int i = 0; i < 32; i++) begin
          int k = beat_index * 32 + i;
          if (k < f.bytes.size()) begin
            data[8*i +: 8] = f.bytes[k];
            keep[i] = 1'b1;
          end
        end
        last = (beat_index == beats - 1);
        user[0] = (beat_index == 0);
        user[1] = last & f.error;
        user[41:2] = f.fields;
      end
    endfunction
  endclass

  // frame seen at an output port
  class rx_frame;
    octets_t bytes;
    logic [39:0] fields;
    bit error;
    longint first_cycle;
    longint last_cycle;
  endclass

  // one output port: framing rules and frame assembly
  class stream_sink;
    string name;
    int field_bits;
    octets_t bytes;
    logic [39:0] fields;
    bit in_frame;
    int frame_epoch;
    longint frame_cycle;
    bit held_valid;
    logic [255:0] held_data;
    logic [31:0] held_keep;
    bit held_last;
    logic [41:0] held_user;
    int held_epoch;
    rx_frame done[$];
    int errors;
    int fragments;
    longint frames_seen;
    longint bytes_seen;
    longint first_cycle;
    longint last_cycle;

    function new(string name, int field_bits);
      this.name = name;
      this.field_bits = field_bits;
      in_frame = 0;
      held_valid = 0;
      errors = 0;
      first_cycle = -1;
    endfunction

    function void fail(string text);
      errors++;
      if (errors <= 20)
        $display("BENCH ERROR %s: %s", name, text);
    endfunction

    function void sample(input bit valid, input bit ready, input logic [255:0] data, input logic [31:0] keep,
                         input bit last, input logic [41:0] user, input int epoch, input longint cycle,
                         input bit resetting);
      logic [41:0] mask;
      bit unknown;
      mask = (42'd1 << (field_bits + 2)) - 1;

      // outputs mean nothing while the block is in reset; a frame cut there ends as a fragment
      if (resetting) begin
        held_valid = 0;
        return;
      end

      // valid and data hold until taken
      if (held_valid && held_epoch == epoch) begin
        if (!valid)
          fail($sformatf("tvalid fell before tready at cycle %0d", cycle));
        else if (data !== held_data || keep !== held_keep || last !== held_last || (user & mask) !== (held_user & mask))
          fail($sformatf("beat changed while waiting at cycle %0d", cycle));
      end
      held_valid = valid && !ready;
      held_data = data;
      held_keep = keep;
      held_last = last;
      held_user = user;
      held_epoch = epoch;

      if (!(valid && ready))
        return;
      for (int i = 0; i < 32; i++)
        if (keep[i] !== 1'b0 && $isunknown(data[8*i +: 8]))
          unknown = 1;
      if (unknown || $isunknown({keep, last, user & mask}))
        fail($sformatf("unknown bits in a taken beat at cycle %0d: data %h keep %h last %b user %h", cycle, data, keep,
                       last, user & mask));
      if (first_cycle < 0)
        first_cycle = cycle;
      last_cycle = cycle;

      // framing
      if (user[0]) begin
        if (in_frame) begin
          if (frame_epoch == epoch)
            fail($sformatf("first beat inside a frame at cycle %0d", cycle));
          fragments++;
        end
        in_frame = 1;
        bytes.delete();
        fields = (user >> 2) & (mask >> 2);
        frame_epoch = epoch;
        frame_cycle = cycle;
      end else begin
        if (!in_frame) begin
          fail($sformatf("beat without a first beat at cycle %0d", cycle));
          return;
        end
        if (((user >> 2) & (mask >> 2)) !== fields)
          fail($sformatf("tuser fields changed within a frame at cycle %0d: %h then %h", cycle, fields, (user >> 2) & (mask >> 2)));
      end
      if (!last && keep !== '1)
        fail($sformatf("tkeep %h on a beat that is not last, cycle %0d", keep, cycle));
      if (last && (keep == 0 || ((keep + 32'd1) & keep) != 0))
        fail($sformatf("tkeep %h not contiguous from byte 0 on the last beat, cycle %0d", keep, cycle));
      for (int i = 0; i < 32; i++)
        if (keep[i])
          bytes.push_back(data[8*i +: 8]);

      if (last) begin
        rx_frame f = new();
        f.bytes = bytes;
        f.fields = fields;
        f.error = user[1];
        f.first_cycle = frame_cycle;
        f.last_cycle = cycle;
        done.push_back(f);
        frames_seen++;
        bytes_seen += bytes.size();
        in_frame = 0;
        bytes.delete();
      end
    endfunction
  endclass

  // expected frames of one output, in order for each key
  class scoreboard;
    string name;
    int field_bits;
    ref_frame queues[int][$];
    int errors;
    longint matched;
    longint skipped;
    int last_order = -1;
    string last_note;
    longint line_bytes;
    longint line_frames;

    function new(string name, int field_bits);
      this.name = name;
      this.field_bits = field_bits;
    endfunction

    function void fail(string text);
      errors++;
      if (errors <= 20)
        $display("BENCH ERROR %s: %s", name, text);
    endfunction

    function void expect_frame(int key, ref_frame e);
      queues[key].push_back(e);
    endfunction

    // every frame still expected may now be lost, for example to a reset
    function void make_optional();
      foreach (queues[k])
        foreach (queues[k][i])
          queues[k][i].optional = 1;
    endfunction

    function int outstanding(bit mandatory_only = 1);
      int n = 0;
      foreach (queues[k])
        foreach (queues[k][i])
          if (!mandatory_only || !queues[k][i].optional)
            n++;
      return n;
    endfunction

    function void drop_optional();
      foreach (queues[k]) begin
        ref_frame kept[$];
        foreach (queues[k][i])
          if (!queues[k][i].optional)
            kept.push_back(queues[k][i]);
        queues[k] = kept;
      end
    endfunction

    function bit same(ref_frame e, rx_frame f);
      logic [39:0] mask;
      bit bytes_match;
      mask = (40'd1 << field_bits) - 1;
      bytes_match = e.bytes == f.bytes;
      foreach (e.other_bytes[i])
        if (e.other_bytes[i] == f.bytes)
          bytes_match = 1;
      if (!bytes_match || e.error != f.error)
        return 0;
      if ((e.fields & mask) === (f.fields & mask))
        return 1;
      foreach (e.other_fields[i])
        if ((e.other_fields[i] & mask) === (f.fields & mask))
          return 1;
      return 0;
    endfunction

    function string differences(ref_frame e, rx_frame f);
      string s;
      int first_diff = -1;
      logic [39:0] mask;
      mask = (40'd1 << field_bits) - 1;
      s = $sformatf("%s: length %0d want %0d", e.note, f.bytes.size(), e.bytes.size());
      if ((e.fields & mask) !== (f.fields & mask))
        s = {s, $sformatf(", fields %h want %h", f.fields & mask, e.fields & mask)};
      if (e.error != f.error)
        s = {s, $sformatf(", error %0d want %0d", f.error, e.error)};
      for (int i = 0; i < e.bytes.size() && i < f.bytes.size(); i++)
        if (e.bytes[i] != f.bytes[i]) begin
          first_diff = i;
          break;
        end
      if (first_diff >= 0)
        s = {s, $sformatf(", byte %0d is %02h want %02h", first_diff, f.bytes[first_diff], e.bytes[first_diff])};
      return s;
    endfunction

    function void check(int key, rx_frame f);
      int i;
      if (!queues.exists(key) || queues[key].size() == 0) begin
        fail($sformatf("unexpected frame, key %0d, length %0d, fields %h, cycle %0d", key, f.bytes.size(), f.fields, f.first_cycle));
        return;
      end
      for (i = 0; i < queues[key].size(); i++) begin
        if (same(queues[key][i], f))
          break;
        if (!queues[key][i].optional) begin
          i = queues[key].size();
          break;
        end
      end
      if (i == queues[key].size()) begin
        fail($sformatf("key %0d cycle %0d: %s", key, f.first_cycle, differences(queues[key][0], f)));
        void'(queues[key].pop_front());
        return;
      end
      skipped += i;
      if (queues[key][i].ordered) begin
        if (queues[key][i].order < last_order)
          fail($sformatf("key %0d cycle %0d: %s left after %s", key, f.first_cycle, queues[key][i].note, last_note));
        last_order = queues[key][i].order;
        last_note = queues[key][i].note;
      end
      line_bytes += queues[key][i].line_bytes;
      line_frames++;
      for (int j = 0; j <= i; j++)
        void'(queues[key].pop_front());
      matched++;
    endfunction

    function void report_missing();
      int shown = 0;
      foreach (queues[k])
        foreach (queues[k][i])
          if (!queues[k][i].optional) begin
            if (shown < 5)
              fail($sformatf("missing frame, key %0d: %s, length %0d", k, queues[k][i].note, queues[k][i].bytes.size()));
            shown++;
          end
    endfunction
  endclass

endpackage
