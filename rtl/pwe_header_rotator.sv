module pwe_header_rotator (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // frame beats
  input  logic in_valid,
  output logic in_ready,
  input  logic [255:0] in_data,
  input  logic [5:0] in_bytes,
  input  logic in_first,
  input  logic in_last,
  input  logic in_error,

  // header verdict
  input  logic verdict_valid,
  input  logic verdict_drop,
  input  logic [5:0] verdict_length,
  output logic verdict_take,

  output logic out_valid,
  input  logic out_ready,
  output pwe_pkg::beat_t out_beat
);

  // frame state
  logic flush;
  logic drop;
  logic skip_beat;
  logic [4:0] shift;
  logic [1:0] index;
  logic frame_drop;
  logic frame_skip;
  logic [4:0] frame_shift;

  // While a last beat is sent alone, the next frame's verdict must not be used.
  logic fresh;

  assign fresh = in_first && !flush;
  assign drop = fresh ? verdict_drop : frame_drop;
  assign skip_beat = fresh ? verdict_length[5] : frame_skip;
  assign shift = fresh ? verdict_length[4:0] : frame_shift;

  // previous beat
  logic held_valid;
  logic [255:0] held_data;
  logic [5:0] held_bytes;
  logic held_error;

  // stage registers
  logic a_valid;
  logic a_ready;
  logic [319:0] a_data;
  logic [2:0] a_shift;
  logic [5:0] a_bytes;
  logic a_first;
  logic a_last;
  logic a_error;
  logic b_ready;

  assign b_ready = !out_valid || out_ready;
  assign a_ready = !a_valid || b_ready;

  // beat classification
  logic header_beat;
  logic opening;
  logic single;
  logic pair;
  logic pair_last;
  logic emits;
  logic consume;

  assign header_beat = index == 2'd0 && skip_beat;
  assign opening = !drop && !header_beat && !held_valid;
  assign single = opening && in_last;
  assign pair = !drop && !header_beat && held_valid;
  assign pair_last = pair && in_last && in_bytes <= {1'b0, shift};
  assign emits = flush || single || pair;
  assign consume = in_valid && !flush && (in_first ? verdict_valid : 1'b1) && (!emits || a_ready);
  assign in_ready = consume;
  assign verdict_take = consume && in_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index <= '0;
      held_valid <= 1'b0;
      flush <= 1'b0;
    end else begin
      if (flush && a_ready) begin
        flush <= 1'b0;
        held_valid <= 1'b0;
      end
      if (consume) begin
        index <= in_last ? 2'd0 : (index == 2'd2 ? 2'd2 : index + 2'd1);
        held_valid <= !drop && !header_beat && !in_last;
        flush <= pair && in_last && !pair_last;
        if (pair && in_last && !pair_last) begin
          held_valid <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (consume && in_first) begin
      frame_drop <= verdict_drop;
      frame_skip <= verdict_length[5];
      frame_shift <= verdict_length[4:0];
    end
    if (consume) begin
      held_bytes <= in_bytes;
      held_error <= in_error;
    end
  end

  logic held_clock;

  pwe_clock_gate u_held_gate (
    .clk(clk),
    .enable(consume),
    .rst_n(rst_n),
    .test_enable(scan_en),
    .gclk(held_clock)
  );

  always_ff @(posedge held_clock) begin
    held_data <= in_data;
  end

  // first output of a frame
  logic started;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else if (emits && (flush ? a_ready : consume)) begin
      started <= !(flush || single || pair_last);
    end
  end

  // coarse stage, eight-byte steps
  logic [511:0] pair_data;
  logic [319:0] coarse;
  logic [5:0] out_bytes;
  logic out_last;
  logic out_error;

  always_comb begin
    pair_data[255:0] = single ? in_data : held_data;
    pair_data[511:256] = flush || single ? 256'd0 : in_data;
    coarse = pair_data[64*shift[4:3] +: 320];
  end

  always_comb begin
    out_last = flush || single || pair_last;
    out_error = flush ? held_error : in_error;
    if (flush) begin
      out_bytes = held_bytes - {1'b0, shift};
    end else if (single) begin
      out_bytes = in_bytes - {1'b0, shift};
    end else if (pair_last) begin
      out_bytes = 6'd32 - {1'b0, shift} + in_bytes;
    end else begin
      out_bytes = 6'd32;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
    end else if (a_ready) begin
      a_valid <= flush || (consume && emits);
    end
  end

  logic a_load;
  logic a_clock;

  assign a_load = a_ready && (flush || (consume && emits));

  pwe_clock_gate u_coarse_gate (
    .clk(clk),
    .enable(a_load),
    .rst_n(rst_n),
    .test_enable(scan_en),
    .gclk(a_clock)
  );

  always_ff @(posedge a_clock) begin
    a_data <= coarse;
  end

  always_ff @(posedge clk) begin
    if (a_ready) begin
      a_shift <= shift[2:0];
      a_bytes <= out_bytes;
      a_first <= !started;
      a_last <= out_last;
      a_error <= out_last && out_error;
    end
  end

  // fine stage, byte steps
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (b_ready) begin
      out_valid <= a_valid;
    end
  end

  logic b_clock;

  pwe_clock_gate u_fine_gate (
    .clk(clk),
    .enable(b_ready && a_valid),
    .rst_n(rst_n),
    .test_enable(scan_en),
    .gclk(b_clock)
  );

  logic [255:0] out_data;
  logic [31:0] out_keep;
  logic out_first;
  logic out_final;
  logic out_errored;

  always_ff @(posedge b_clock) begin
    out_data <= a_data[8*a_shift +: 256];
  end

  always_ff @(posedge clk) begin
    if (b_ready) begin
      out_first <= a_first;
      out_final <= a_last;
      out_errored <= a_error;
      for (int i = 0; i < 32; i++) begin
        out_keep[i] <= 6'(i) < a_bytes;
      end
    end
  end

  assign out_beat = {out_data, out_keep, out_first, out_final, out_errored};

endmodule
