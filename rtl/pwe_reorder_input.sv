module pwe_reorder_input #(
  parameter int CONTEXT_BITS = 6
) (
  input  logic clk,
  input  logic rst_n,

  // verdicts in frame order
  input  logic verdict_push,
  input  logic [1:0] verdict_action,
  input  logic verdict_tail,
  input  logic [CONTEXT_BITS-1:0] verdict_context,
  input  logic [5:0] verdict_slot,
  input  logic [9:0] verdict_pseudowire,
  input  logic [7:0] verdict_instance,
  input  logic verdict_learn,
  output logic [2:0] verdict_count,

  input  logic in_valid,
  output logic in_ready,
  input  pwe_pkg::beat_t in_beat,

  // frames that pass at once
  output logic pass_valid,
  input  logic pass_ready,
  output pwe_pkg::beat_t pass_beat,
  output logic [9:0] pass_pseudowire,
  output logic [7:0] pass_instance,
  output logic pass_learn,

  // frames for the writer
  output logic store_valid,
  input  logic store_ready,
  output pwe_pkg::beat_t store_beat,
  output logic store_buffer,
  output logic store_hold,
  output logic store_tail,
  output logic [CONTEXT_BITS-1:0] store_context,
  output logic [5:0] store_slot,
  output logic [7:0] store_instance,
  output logic store_learn,

  output logic tail_valid,
  output logic tail_error,

  // buffered frames not yet at the writer
  output logic [3:0] waiting_valid,
  output logic [CONTEXT_BITS-1:0] waiting_context [4],
  output logic [5:0] waiting_slot [4]
);

  localparam logic [1:0] PASS = 2'd0;
  localparam logic [1:0] BUFFER = 2'd1;
  localparam logic [1:0] HOLD = 2'd2;

  // verdict queue, visible entry by entry
  logic [3:0] entry_valid;
  logic [1:0] entry_action [4];
  logic entry_tail [4];
  logic [CONTEXT_BITS-1:0] entry_context [4];
  logic [5:0] entry_slot [4];
  logic [9:0] entry_pseudowire [4];
  logic [7:0] entry_instance [4];
  logic entry_learn [4];
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic head_valid;
  logic pop;

  assign head_valid = entry_valid[read_pointer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      verdict_count <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (verdict_push && write_pointer == 2'(i)) begin
          entry_valid[i] <= 1'b1;
        end else if (pop && read_pointer == 2'(i)) begin
          entry_valid[i] <= 1'b0;
        end
      end
      if (verdict_push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      if (verdict_push && !pop) begin
        verdict_count <= verdict_count + 3'd1;
      end else if (pop && !verdict_push) begin
        verdict_count <= verdict_count - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (verdict_push) begin
      entry_action[write_pointer] <= verdict_action;
      entry_tail[write_pointer] <= verdict_tail;
      entry_context[write_pointer] <= verdict_context;
      entry_slot[write_pointer] <= verdict_slot;
      entry_pseudowire[write_pointer] <= verdict_pseudowire;
      entry_instance[write_pointer] <= verdict_instance;
      entry_learn[write_pointer] <= verdict_learn;
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      waiting_valid[i] = entry_valid[i] && entry_action[i] == BUFFER;
      waiting_context[i] = entry_context[i];
      waiting_slot[i] = entry_slot[i];
    end
  end

  // routing by the verdict at the head
  logic passing;

  assign passing = entry_action[read_pointer] == PASS;
  assign in_ready = head_valid && (passing ? pass_ready : store_ready);
  assign pop = in_valid && in_ready && in_beat.last;

  assign pass_valid = in_valid && head_valid && passing;
  assign pass_beat = in_beat;
  assign pass_pseudowire = entry_pseudowire[read_pointer];
  assign pass_instance = entry_instance[read_pointer];
  assign pass_learn = entry_learn[read_pointer];

  assign store_valid = in_valid && head_valid && !passing;
  assign store_beat = in_beat;
  assign store_buffer = entry_action[read_pointer] == BUFFER;
  assign store_hold = entry_action[read_pointer] == HOLD;
  assign store_tail = entry_tail[read_pointer];
  assign store_context = entry_context[read_pointer];
  assign store_slot = entry_slot[read_pointer];
  assign store_instance = entry_instance[read_pointer];
  assign store_learn = entry_learn[read_pointer];

  assign tail_valid = pop && passing && entry_tail[read_pointer];
  assign tail_error = in_beat.error;

endmodule
