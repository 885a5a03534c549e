module pwe_reorder_reader (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // frames to release, in output order
  input  logic release_valid,
  input  logic release_announced,
  input  logic [7:0] release_chunk,
  input  logic [9:0] release_pseudowire,
  output logic release_take,

  // chunk links, two cycles from request to link
  output logic link_read,
  output logic [7:0] link_chunk,
  input  logic [26:0] link,

  // buffer words, four cycles from request to data
  output logic read_valid,
  output logic [7:0] read_chunk,
  output logic [2:0] read_word,
  input  logic read_data_valid,
  input  logic [255:0] read_data,

  // chunks back to the free list
  output logic give,
  output logic [7:0] give_chunk,

  // words in order, with void entries for dropped frames
  output logic out_valid,
  output logic out_void,
  output pwe_pkg::beat_t out_beat,
  output logic [9:0] out_pseudowire,
  output logic [7:0] out_instance,
  output logic out_learn,
  input  logic out_take,

  output logic error_drop
);

  // chunk descriptor
  typedef struct packed {
    logic [7:0] chunk;
    logic [2:0] last_word;
    logic [4:0] last_byte;
    logic first;
    logic final_chunk;
    logic discard;
    logic announced;
    logic [9:0] pseudowire;
    logic [7:0] instance_id;
    logic learn;
  } descriptor_t;

  // link walker, one descriptor a chunk
  logic walking;
  logic requesting;
  logic walk_head;
  logic [1:0] link_wait;
  logic [7:0] walk_chunk;
  logic walk_announced;
  logic [9:0] walk_pseudowire;
  logic walk_discard;
  logic [7:0] walk_instance;
  logic walk_learn;
  logic [1:0] descriptor_count;
  logic descriptor_push;
  logic descriptor_pop;
  logic descriptor_valid;
  descriptor_t descriptor_in;
  descriptor_t descriptor;
  logic link_arrived;
  logic room;
  logic start_frame;
  logic request_next;
  logic follow;

  assign link_arrived = link_wait == 2'd1;
  assign room = descriptor_count != 2'd2;
  assign start_frame = !walking && release_valid && room;
  assign request_next = requesting && room;
  assign release_take = start_frame;
  assign follow = link_arrived && !link[8];

  assign link_read = start_frame || request_next;
  assign link_chunk = start_frame ? release_chunk : walk_chunk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walking <= 1'b0;
      requesting <= 1'b0;
      link_wait <= '0;
    end else begin
      if (start_frame) begin
        walking <= 1'b1;
      end else if (link_arrived && link[8]) begin
        walking <= 1'b0;
      end
      if (follow) begin
        requesting <= 1'b1;
      end else if (request_next) begin
        requesting <= 1'b0;
      end
      if (link_read) begin
        link_wait <= 2'd2;
      end else if (link_wait != 2'd0) begin
        link_wait <= link_wait - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_frame) begin
      walk_head <= 1'b1;
      walk_chunk <= release_chunk;
      walk_announced <= release_announced;
      walk_pseudowire <= release_pseudowire;
    end else if (link_arrived) begin
      walk_head <= 1'b0;
      walk_chunk <= link[7:0];
    end
    if (link_arrived && walk_head) begin
      walk_discard <= link[17];
      walk_instance <= link[25:18];
      walk_learn <= link[26];
    end
  end

  always_comb begin
    descriptor_in.chunk = walk_chunk;
    descriptor_in.last_word = link[8] ? link[11:9] : 3'd7;
    descriptor_in.last_byte = link[8] ? link[16:12] : 5'd31;
    descriptor_in.first = walk_head;
    descriptor_in.final_chunk = link[8];
    descriptor_in.discard = walk_head ? link[17] : walk_discard;
    descriptor_in.announced = walk_announced;
    descriptor_in.pseudowire = walk_pseudowire;
    descriptor_in.instance_id = walk_head ? link[25:18] : walk_instance;
    descriptor_in.learn = walk_head ? link[26] : walk_learn;
  end

  assign descriptor_push = link_arrived;

  logic [1:0] descriptor_fill;

  pwe_fifo #(
    .WIDTH($bits(descriptor_t)),
    .DEPTH(2)
  ) u_descriptors (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(descriptor_push),
    .push_data(descriptor_in),
    .pop(descriptor_pop),
    .pop_valid(descriptor_valid),
    .pop_data(descriptor),
    .count(descriptor_fill)
  );

  assign descriptor_count = descriptor_fill;

  // word reads within the queue credit
  localparam int QUEUE_DEPTH = 5;

  logic [2:0] word;
  logic [2:0] in_flight;
  logic [2:0] queue_count;
  logic credit;
  logic issue;
  logic issue_void;
  logic chunk_done;

  assign credit = 4'(in_flight) + 4'(queue_count) - 4'(out_take) < 4'(QUEUE_DEPTH);
  assign issue = descriptor_valid && !descriptor.discard && credit;
  assign issue_void = descriptor_valid && descriptor.discard && descriptor.first && descriptor.announced && credit;
  assign chunk_done = descriptor_valid && (descriptor.discard ? (!descriptor.first || !descriptor.announced || credit) : (credit && word == descriptor.last_word));
  assign descriptor_pop = chunk_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word <= '0;
    end else if (chunk_done) begin
      word <= '0;
    end else if (issue) begin
      word <= word + 3'd1;
    end
  end

  assign read_valid = issue;
  assign read_chunk = descriptor.chunk;
  assign read_word = word;
  assign give = chunk_done;
  assign give_chunk = descriptor.chunk;
  assign error_drop = chunk_done && descriptor.discard && descriptor.first;

  // side information for the four-cycle read
  typedef struct packed {
    logic void_entry;
    logic first;
    logic last;
    logic [4:0] last_byte;
    logic [9:0] pseudowire;
    logic [7:0] instance_id;
    logic learn;
  } side_t;

  side_t side_in;
  side_t side [4];
  logic [3:0] side_valid;

  always_comb begin
    side_in.void_entry = issue_void;
    side_in.first = descriptor.first && word == 3'd0;
    side_in.last = descriptor.final_chunk && word == descriptor.last_word;
    side_in.last_byte = descriptor.last_byte;
    side_in.pseudowire = descriptor.pseudowire;
    side_in.instance_id = descriptor.instance_id;
    side_in.learn = descriptor.learn;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      side_valid <= '0;
    end else begin
      side_valid <= {side_valid[2:0], issue || issue_void};
    end
  end

  always_ff @(posedge clk) begin
    side[0] <= side_in;
    side[1] <= side[0];
    side[2] <= side[1];
    side[3] <= side[2];
  end

  assign in_flight = 3'(side_valid[0]) + 3'(side_valid[1]) + 3'(side_valid[2]) + 3'(side_valid[3]);

  // output queue
  localparam int ENTRY_BITS = 1 + 256 + 1 + 1 + 5 + 10 + 8 + 1;

  logic [ENTRY_BITS-1:0] entry_in;
  logic [ENTRY_BITS-1:0] entry_out;
  logic entry_void;
  logic [255:0] entry_data;
  logic entry_first;
  logic entry_last;
  logic [4:0] entry_last_byte;

  assign entry_in = {side[3].void_entry, read_data, side[3].first, side[3].last, side[3].last_byte, side[3].pseudowire, side[3].instance_id, side[3].learn};

  pwe_fifo #(
    .WIDTH(ENTRY_BITS),
    .DEPTH(QUEUE_DEPTH)
  ) u_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(read_data_valid || (side_valid[3] && side[3].void_entry)),
    .push_data(entry_in),
    .pop(out_take),
    .pop_valid(out_valid),
    .pop_data(entry_out),
    .count(queue_count)
  );

  assign {entry_void, entry_data, entry_first, entry_last, entry_last_byte, out_pseudowire, out_instance, out_learn} = entry_out;

  always_comb begin
    out_void = entry_void;
    out_beat.data = entry_data;
    out_beat.first = entry_first;
    out_beat.last = entry_last;
    out_beat.error = 1'b0;
    for (int i = 0; i < 32; i++) begin
      out_beat.keep[i] = !entry_last || 5'(i) <= entry_last_byte;
    end
  end

endmodule
