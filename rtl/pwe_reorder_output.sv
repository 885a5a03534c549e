module pwe_reorder_output (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // one token a frame in decision order, set for a frame from the buffer
  input  logic token_push,
  input  logic token_release,
  output logic [3:0] token_count,

  input  logic pass_valid,
  output logic pass_ready,
  input  pwe_pkg::beat_t pass_beat,
  input  logic [9:0] pass_pseudowire,
  input  logic [7:0] pass_instance,
  input  logic pass_learn,

  input  logic queue_valid,
  input  logic queue_void,
  input  pwe_pkg::beat_t queue_beat,
  input  logic [9:0] queue_pseudowire,
  input  logic [7:0] queue_instance,
  input  logic queue_learn,
  output logic queue_take,

  output logic out_valid,
  input  logic out_ready,
  output pwe_pkg::beat_t out_beat,
  output logic [9:0] out_pseudowire,
  output logic [7:0] out_instance,
  output logic out_learn
);

  logic token_valid;
  logic from_buffer;
  logic token_pop;

  pwe_fifo #(
    .WIDTH(1),
    .DEPTH(8)
  ) u_tokens (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(token_push),
    .push_data(token_release),
    .pop(token_pop),
    .pop_valid(token_valid),
    .pop_data(from_buffer),
    .count(token_count)
  );

  assign out_valid = token_valid && (from_buffer ? queue_valid && !queue_void : pass_valid);
  assign out_beat = from_buffer ? queue_beat : pass_beat;
  assign out_pseudowire = from_buffer ? queue_pseudowire : pass_pseudowire;
  assign out_instance = from_buffer ? queue_instance : pass_instance;
  assign out_learn = from_buffer ? queue_learn : pass_learn;

  assign pass_ready = token_valid && !from_buffer && out_ready;
  assign queue_take = token_valid && from_buffer && queue_valid && (queue_void || out_ready);
  assign token_pop = token_valid && (from_buffer ? queue_valid && (queue_void || (out_ready && queue_beat.last)) : pass_valid && out_ready && pass_beat.last);

endmodule
