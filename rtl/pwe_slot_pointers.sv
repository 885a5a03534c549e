module pwe_slot_pointers #(
  parameter int CONTEXTS = 64,
  parameter int CONTEXT_BITS = $clog2(CONTEXTS),
  parameter int MACROS = (CONTEXTS + 31) / 32
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // head chunks from the writer
  input  logic write_valid,
  input  logic [CONTEXT_BITS-1:0] write_context,
  input  logic [5:0] write_slot,
  input  logic [7:0] write_chunk,
  output logic write_ready,

  // release requests in output order
  input  logic request_valid,
  input  logic request_direct,
  input  logic request_announced,
  input  logic [CONTEXT_BITS-1:0] request_context,
  input  logic [5:0] request_slot,
  input  logic [7:0] request_chunk,
  input  logic [9:0] request_pseudowire,
  output logic [2:0] request_count,
  output logic [CONTEXTS-1:0] unread,

  // releases for the reader
  output logic release_valid,
  output logic release_announced,
  output logic [7:0] release_chunk,
  output logic [9:0] release_pseudowire,
  input  logic release_take,

  output logic [MACROS-1:0] sram_ce,
  output logic [MACROS-1:0] sram_we,
  output logic [7:0] sram_addr [MACROS],
  output logic [63:0] sram_wdata [MACROS],
  input  logic [63:0] sram_rdata [MACROS]
);

  localparam int MACRO_BITS = MACROS > 1 ? $clog2(MACROS) : 1;
  localparam int ENTRY_BITS = 1 + 1 + CONTEXT_BITS + 6 + 8 + 10;
  localparam int RELEASE_BITS = 1 + 8 + 10;

  // request queue
  logic queue_valid;
  logic [ENTRY_BITS-1:0] queue_entry;
  logic queue_take;
  logic queue_direct;
  logic queue_announced;
  logic [CONTEXT_BITS-1:0] queue_context;
  logic [5:0] queue_slot;
  logic [7:0] queue_chunk;
  logic [9:0] queue_pseudowire;

  pwe_fifo #(
    .WIDTH(ENTRY_BITS),
    .DEPTH(4)
  ) u_requests (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(request_valid),
    .push_data({request_direct, request_announced, request_context, request_slot, request_chunk, request_pseudowire}),
    .pop(queue_take),
    .pop_valid(queue_valid),
    .pop_data(queue_entry),
    .count(request_count)
  );

  assign {queue_direct, queue_announced, queue_context, queue_slot, queue_chunk, queue_pseudowire} = queue_entry;

  // queued slot-pointer reads
  logic [3:0] queued_read;
  logic [CONTEXT_BITS-1:0] queued_context [4];
  logic [5:0] queued_slot [4];
  logic [1:0] push_index;
  logic [1:0] pop_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queued_read <= '0;
      push_index <= '0;
      pop_index <= '0;
    end else begin
      if (queue_take) begin
        queued_read[pop_index] <= 1'b0;
        pop_index <= pop_index + 2'd1;
      end
      if (request_valid) begin
        queued_read[push_index] <= !request_direct;
        push_index <= push_index + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid) begin
      queued_context[push_index] <= request_context;
      queued_slot[push_index] <= request_slot;
    end
  end

  // A context is freed when its last release is decided, before that release reads its
  // slot pointer, so it is kept out of the free-context search until the read leaves the queue.
  logic [CONTEXTS-1:0] next_unread;

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      next_unread[c] = request_valid && !request_direct && request_context == CONTEXT_BITS'(c);
      for (int i = 0; i < 4; i++) begin
        if (queued_read[i] && queued_context[i] == CONTEXT_BITS'(c)) begin
          next_unread[c] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unread <= '0;
    end else begin
      unread <= next_unread;
    end
  end

  // read, capture and merge stages
  logic s0_valid;
  logic s0_write;
  logic s0_direct;
  logic s0_announced;
  logic [MACRO_BITS-1:0] s0_macro;
  logic [7:0] s0_address;
  logic [2:0] s0_byte;
  logic [7:0] s0_chunk;
  logic [9:0] s0_pseudowire;
  logic s1_valid;
  logic s1_write;
  logic s1_direct;
  logic s1_announced;
  logic [MACRO_BITS-1:0] s1_macro;
  logic [7:0] s1_address;
  logic [2:0] s1_byte;
  logic [7:0] s1_chunk;
  logic [9:0] s1_pseudowire;
  logic s2_valid;
  logic s2_write;
  logic s2_direct;
  logic s2_announced;
  logic [MACRO_BITS-1:0] s2_macro;
  logic [7:0] s2_address;
  logic [2:0] s2_byte;
  logic [7:0] s2_chunk;
  logic [9:0] s2_pseudowire;

  // Only one head-chunk write is in flight at a time, so a read compares with the newest
  // write alone.
  logic pending_valid;
  logic [MACRO_BITS-1:0] pending_macro;
  logic [7:0] pending_address;
  logic [63:0] pending_data;
  logic newer_valid;
  logic [MACRO_BITS-1:0] newer_macro;
  logic [7:0] newer_address;
  logic [63:0] newer_data;

  // issue
  logic [2:0] in_flight;
  logic [2:0] release_count;
  logic write_busy;
  logic issue_write;
  logic issue_queue;
  logic [MACRO_BITS-1:0] write_macro;
  logic [MACRO_BITS-1:0] queue_macro;
  logic queue_blocked;
  logic write_conflict;

  function automatic logic [MACRO_BITS-1:0] macro_of(input logic [CONTEXT_BITS-1:0] context_id);
    macro_of = MACRO_BITS'(context_id >> 5);
  endfunction

  assign write_macro = macro_of(write_context);
  assign queue_macro = macro_of(queue_context);
  assign in_flight = 3'(s0_valid && !s0_write) + 3'(s1_valid && !s1_write) + 3'(s2_valid && !s2_write);
  assign write_busy = (s0_valid && s0_write) || (s1_valid && s1_write) || (s2_valid && s2_write) || pending_valid;
  assign queue_blocked = !queue_direct && pending_valid && pending_macro == queue_macro;

  // A frame in window can take the slot that a queued release of its context has yet to
  // read, so its head-chunk write waits for that read.
  always_comb begin
    write_conflict = 1'b0;
    for (int i = 0; i < 4; i++) begin
      if (queued_read[i] && queued_context[i] == write_context && queued_slot[i] == write_slot) begin
        write_conflict = 1'b1;
      end
    end
  end

  assign issue_write = write_valid && !write_busy && !write_conflict;
  assign issue_queue = !issue_write && queue_valid && !queue_blocked && in_flight + release_count < 3'd4;
  assign write_ready = issue_write;
  assign queue_take = issue_queue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
    end else begin
      s0_valid <= issue_write || issue_queue;
      s1_valid <= s0_valid;
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s0_write <= issue_write;
    s0_direct <= !issue_write && queue_direct;
    s0_announced <= queue_announced;
    s0_macro <= issue_write ? write_macro : queue_macro;
    s0_address <= issue_write ? {5'(write_context), write_slot[5:3]} : {5'(queue_context), queue_slot[5:3]};
    s0_byte <= issue_write ? write_slot[2:0] : queue_slot[2:0];
    s0_chunk <= issue_write ? write_chunk : queue_chunk;
    s0_pseudowire <= queue_pseudowire;
    s1_write <= s0_write;
    s1_direct <= s0_direct;
    s1_announced <= s0_announced;
    s1_macro <= s0_macro;
    s1_address <= s0_address;
    s1_byte <= s0_byte;
    s1_chunk <= s0_chunk;
    s1_pseudowire <= s0_pseudowire;
    s2_write <= s1_write;
    s2_direct <= s1_direct;
    s2_announced <= s1_announced;
    s2_macro <= s1_macro;
    s2_address <= s1_address;
    s2_byte <= s1_byte;
    s2_chunk <= s1_chunk;
    s2_pseudowire <= s1_pseudowire;
  end

  // macro ports
  logic [63:0] captured [MACROS];

  for (genvar m = 0; m < MACROS; m++) begin : g_port
    logic reading;
    logic writing;

    assign reading = s0_valid && !s0_direct && s0_macro == MACRO_BITS'(m);
    assign writing = pending_valid && pending_macro == MACRO_BITS'(m) && !reading;
    assign sram_ce[m] = reading || writing;
    assign sram_we[m] = !reading;
    assign sram_addr[m] = reading ? s0_address : pending_address;
    assign sram_wdata[m] = pending_data;

    always_ff @(posedge clk) begin
      if (s1_valid && !s1_direct && s1_macro == MACRO_BITS'(m)) begin
        captured[m] <= sram_rdata[m];
      end
    end
  end

  // merge on the newest word
  logic [63:0] base;
  logic [63:0] merged;
  logic [7:0] pointer;

  always_comb begin
    base = captured[s2_macro];
    if (newer_valid && newer_macro == s2_macro && newer_address == s2_address) begin
      base = newer_data;
    end
    // a mask and shift, not an indexed part-select, which a netlist writer turns into a negative offset
    merged = (base & ~(64'hff << 8*s2_byte)) | (64'(s2_chunk) << 8*s2_byte);
    pointer = base[8*s2_byte +: 8];
  end

  logic drained;

  assign drained = pending_valid && !(s0_valid && !s0_direct && s0_macro == pending_macro);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      newer_valid <= 1'b0;
    end else begin
      if (s2_valid && s2_write) begin
        pending_valid <= 1'b1;
        newer_valid <= 1'b1;
      end else if (drained) begin
        pending_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid && s2_write) begin
      pending_macro <= s2_macro;
      pending_address <= s2_address;
      pending_data <= merged;
      newer_macro <= s2_macro;
      newer_address <= s2_address;
      newer_data <= merged;
    end
  end

  // releases
  pwe_fifo #(
    .WIDTH(RELEASE_BITS),
    .DEPTH(4)
  ) u_releases (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(s2_valid && !s2_write),
    .push_data({s2_announced, s2_direct ? s2_chunk : pointer, s2_pseudowire}),
    .pop(release_take),
    .pop_valid(release_valid),
    .pop_data({release_announced, release_chunk, release_pseudowire}),
    .count(release_count)
  );

endmodule
