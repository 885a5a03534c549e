module pwe_reorder_context (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // shared write port
  input  logic write,
  input  logic write_gap,
  input  logic write_owner,
  input  logic write_valid,
  input  logic [9:0] write_pseudowire,
  input  logic [15:0] write_expected,
  input  logic [5:0] write_head,
  input  logic [63:0] write_present,
  input  logic [2:0] write_stale,
  input  logic [15:0] write_deadline,
  input  logic [15:0] write_stamp,

  // gap timer
  input  logic [15:0] now,
  input  logic timeout_enable,

  // lookup and shared read bus
  input  logic [9:0] lookup,
  output logic match,
  input  logic select,
  output logic [15:0] read_expected,
  output logic [5:0] read_head,
  output logic [63:0] read_present,
  output logic [2:0] read_stale,
  output logic read_timed_out,
  input  logic owner_select,
  output logic [9:0] read_owner,

  input  logic block,
  input  logic unblock,
  input  logic flushing,
  output logic free,
  output logic request,
  output logic waiting,
  output logic [15:0] stamp
);

  // gated state
  logic valid;
  logic [9:0] pseudowire;
  logic [15:0] expected;
  logic [5:0] head;
  logic [63:0] present;
  logic [2:0] stale;
  logic [15:0] deadline;
  logic state_clock;
  logic gap_clock;
  logic owner_clock;

  pwe_clock_gate u_state_gate (
    .clk(clk),
    .enable(write),
    .rst_n(rst_n),
    .test_enable(scan_en),
    .gclk(state_clock)
  );

  pwe_clock_gate u_gap_gate (
    .clk(clk),
    .enable(write_gap),
    .rst_n(rst_n),
    .test_enable(scan_en),
    .gclk(gap_clock)
  );

  pwe_clock_gate u_owner_gate (
    .clk(clk),
    .enable(write_owner),
    .rst_n(rst_n),
    .test_enable(scan_en),
    .gclk(owner_clock)
  );

  always_ff @(posedge state_clock) begin
    if (!rst_n) begin
      valid <= 1'b0;
      expected <= '0;
      head <= '0;
      present <= '0;
      stale <= '0;
    end else begin
      valid <= write_valid;
      expected <= write_expected;
      head <= write_head;
      present <= write_present;
      stale <= write_stale;
    end
  end

  always_ff @(posedge gap_clock) begin
    if (!rst_n) begin
      deadline <= '0;
    end else begin
      deadline <= write_deadline;
    end
  end

  always_ff @(posedge owner_clock) begin
    if (!rst_n) begin
      pseudowire <= '0;
      stamp <= '0;
    end else begin
      pseudowire <= write_pseudowire;
      stamp <= write_stamp;
    end
  end

  // The deadline can lag the tick count by two cycles, so a gap times out in any cycle
  // that meets it rather than only at the tick.
  logic timed_out;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timed_out <= 1'b0;
    end else if (write_gap) begin
      timed_out <= 1'b0;
    end else if (timeout_enable && waiting && deadline == now) begin
      timed_out <= 1'b1;
    end
  end

  // release held for an unwritten head
  logic blocked;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blocked <= 1'b0;
    end else if (write || unblock) begin
      blocked <= 1'b0;
    end else if (block) begin
      blocked <= 1'b1;
    end
  end

  // The lookup runs a cycle ahead of the read, so it compares with the write landing in
  // the same cycle.
  logic upcoming_valid;
  logic [9:0] upcoming_pseudowire;

  assign upcoming_valid = write ? write_valid : valid;
  assign upcoming_pseudowire = write_owner ? write_pseudowire : pseudowire;

  always_ff @(posedge clk) begin
    match <= upcoming_valid && upcoming_pseudowire == lookup;
  end
  assign free = !valid;
  assign waiting = valid && !present[0] && |present[63:1];
  assign request = valid && (present[0] ? !blocked : (waiting && timed_out) || flushing);

  assign read_expected = expected & {16{select}};
  assign read_head = head & {6{select}};
  assign read_present = present & {64{select}};
  assign read_stale = stale & {3{select}};
  assign read_timed_out = timed_out & select;
  assign read_owner = pseudowire & {10{owner_select}};

endmodule
