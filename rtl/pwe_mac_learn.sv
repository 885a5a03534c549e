module pwe_mac_learn (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [15:0]                age_period,
  input  logic                       sweep_done,

  input  logic                       learn_valid,
  input  logic [55:0]                learn_key,
  input  logic [10:0]                learn_source,

  output logic                       operation_valid,
  input  logic                       operation_ready,
  output logic                       operation_write,
  output logic                       operation_by_index,
  output logic [55:0]                operation_key,
  output logic [12:0]                operation_index,
  output logic [77:0]                operation_entry,

  input  logic                       result_valid,
  input  logic                       result_engine,
  input  logic                       result_hit,
  input  logic [1:0]                 result_way,
  input  logic [77:0]                result_entry,
  input  logic [3:0]                 result_way_valid,
  input  logic [3:0]                 result_way_static,
  input  logic [7:0]                 result_way_age,

  // verilator lint_off UNUSEDSIGNAL
  input  pwe_pkg::tbl_req_t          tbl_req,
  // verilator lint_on UNUSEDSIGNAL
  output logic                       tbl_ack,
  output logic [127:0]               tbl_rdata,

  output logic [pwe_pkg::EVENTS-1:0] events
);

  localparam int QUEUE_DEPTH = 4;

  typedef enum logic [1:0] {
    IDLE,
    READ,
    WAIT,
    WRITE
  } state_t;

  typedef enum logic [1:0] {
    KIND_LEARN,
    KIND_AGE,
    KIND_ACCESS_READ,
    KIND_ACCESS_WRITE
  } kind_t;

  // learn queue
  logic [55:0] queue_key [QUEUE_DEPTH];
  logic [10:0] queue_source [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] queue_valid;
  logic [QUEUE_DEPTH-1:0] queue_match;
  logic [1:0] queue_write_pointer;
  logic [1:0] queue_read_pointer;
  logic queue_duplicate;
  logic queue_full;
  logic queue_push;
  logic queue_pop;

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue_compare
    assign queue_match[i] = queue_valid[i] & (queue_key[i] == learn_key) & (queue_source[i] == learn_source);
  end

  assign queue_duplicate = |queue_match;
  assign queue_full = queue_valid[queue_write_pointer];
  assign queue_push = learn_valid & ~queue_duplicate & ~queue_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
      queue_write_pointer <= '0;
      queue_read_pointer <= '0;
    end else begin
      if (queue_push) begin
        queue_valid[queue_write_pointer] <= 1'b1;
        queue_write_pointer <= queue_write_pointer + 2'd1;
      end
      if (queue_pop) begin
        queue_valid[queue_read_pointer] <= 1'b0;
        queue_read_pointer <= queue_read_pointer + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_key[queue_write_pointer] <= learn_key;
      queue_source[queue_write_pointer] <= learn_source;
    end
  end

  // ageing timer
  logic [15:0] age_count;
  logic [15:0] age_count_next;
  logic age_due;
  logic [12:0] age_pointer;
  logic age_start;
  logic age_done;

  assign age_count_next = age_count + 16'd1;

  always_ff @(posedge clk) begin
    if (!rst_n || age_period == 16'd0) begin
      age_count <= '0;
      age_due <= 1'b0;
    end else if (sweep_done) begin
      if (age_count_next >= age_period) begin
        age_count <= '0;
        age_due <= 1'b1;
      end else begin
        age_count <= age_count_next;
        if (age_start) begin
          age_due <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age_pointer <= '0;
    end else if (age_done) begin
      age_pointer <= age_pointer + 13'd1;
    end
  end

  // table access requests
  logic access_armed;
  logic access_request;

  assign access_request = tbl_req.valid & (tbl_req.table_id == pwe_pkg::TBL_MAC) & access_armed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_armed <= 1'b1;
    end else if (start_access) begin
      access_armed <= 1'b0;
    end else if (!tbl_req.valid) begin
      access_armed <= 1'b1;
    end
  end

  // engine selection
  state_t state;
  kind_t  kind;
  logic   turn_age;
  logic   idle;
  logic   start_access;
  logic   start_age;
  logic   start_learn;
  logic   issued;
  logic   answered;

  assign idle = (state == IDLE) & sweep_done;
  assign start_access = idle & access_request;
  assign start_age = idle & ~access_request & age_due & (turn_age | ~queue_valid[queue_read_pointer]);
  assign start_learn = idle & ~access_request & ~start_age & queue_valid[queue_read_pointer];
  assign queue_pop = start_learn;
  assign age_start = start_age;
  assign issued = operation_valid & operation_ready;
  assign answered = (state == WAIT) & result_valid & result_engine;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn_age <= 1'b0;
    end else if (start_age) begin
      turn_age <= 1'b0;
    end else if (start_learn) begin
      turn_age <= 1'b1;
    end
  end

  // learn decision
  logic [10:0] engine_source;
  logic [3:0]  free_ways;
  logic [3:0]  replaceable;
  logic [1:0]  victim_way;
  logic [1:0]  learn_way;
  logic        learn_write;
  logic        learn_new;
  logic        learn_static_drop;
  logic [77:0] learn_entry;
  logic [1:0]  hit_age;
  logic        hit_static;
  logic [10:0] hit_destination;

  assign hit_static = result_entry[1];
  assign hit_age = result_entry[3:2];
  assign hit_destination = result_entry[14:4];
  assign free_ways = ~result_way_valid;
  assign replaceable = ~result_way_static;

  always_comb begin
    victim_way = 2'd0;
    for (int level = 0; level < 4; level++) begin
      for (int w = 3; w >= 0; w--) begin
        if (replaceable[w] && result_way_age[2*w+:2] == 2'(level)) begin
          victim_way = 2'(w);
        end
      end
    end
    for (int w = 3; w >= 0; w--) begin
      if (free_ways[w]) begin
        victim_way = 2'(w);
      end
    end
  end

  always_comb begin
    learn_way = result_way;
    learn_write = 1'b0;
    learn_new = 1'b0;
    learn_static_drop = 1'b0;
    learn_entry = {operation_key, 7'b0, engine_source, 2'b00, 1'b0, 1'b1};
    if (result_hit) begin
      if (!hit_static && hit_destination != engine_source) begin
        learn_write = 1'b1;
        learn_new = 1'b1;
      end else if (!hit_static && hit_age != 2'd0) begin
        learn_write = 1'b1;
        learn_entry = {result_entry[77:4], 2'b00, result_entry[1:0]};
      end
    end else if (free_ways != 4'b0 || replaceable != 4'b0) begin
      learn_way = victim_way;
      learn_write = 1'b1;
      learn_new = 1'b1;
    end else begin
      learn_static_drop = 1'b1;
    end
  end

  // ageing decision
  logic        entry_valid;
  logic        entry_static;
  logic [1:0]  entry_age;
  logic        age_write;
  logic        age_expire;
  logic [77:0] age_entry;

  assign entry_valid = result_entry[0];
  assign entry_static = result_entry[1];
  assign entry_age = result_entry[3:2];
  assign age_write = entry_valid & ~entry_static;
  assign age_expire = entry_age == 2'd3;
  assign age_entry = age_expire ? {result_entry[77:1], 1'b0} : {result_entry[77:4], entry_age + 2'd1, result_entry[1:0]};

  // engine
  logic new_write;
  logic age_out;

  assign age_done = (kind == KIND_AGE) & ((answered & ~age_write) | ((state == WRITE) & issued));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      operation_valid <= 1'b0;
      tbl_ack <= 1'b0;
      events <= '0;
    end else begin
      tbl_ack <= 1'b0;
      events <= '0;
      case (state)
        IDLE: begin
          if (start_access) begin
            state <= tbl_req.write ? WRITE : READ;
            operation_valid <= 1'b1;
          end else if (start_age || start_learn) begin
            state <= READ;
            operation_valid <= 1'b1;
          end
        end
        READ: begin
          if (issued) begin
            state <= WAIT;
            operation_valid <= 1'b0;
          end
        end
        WAIT: begin
          if (answered) begin
            case (kind)
              KIND_ACCESS_READ: begin
                state <= IDLE;
                tbl_ack <= 1'b1;
              end
              KIND_AGE: begin
                state <= age_write ? WRITE : IDLE;
                operation_valid <= age_write;
              end
              default: begin
                state <= learn_write ? WRITE : IDLE;
                operation_valid <= learn_write;
                events[pwe_pkg::EV_LEARN_STATIC_DROP] <= learn_static_drop;
              end
            endcase
          end
        end
        default: begin
          if (issued) begin
            state <= IDLE;
            operation_valid <= 1'b0;
            tbl_ack <= kind == KIND_ACCESS_WRITE;
            events[pwe_pkg::EV_LEARN_WRITE] <= new_write;
            events[pwe_pkg::EV_AGE_OUT] <= age_out;
          end
        end
      endcase
      if (learn_valid && !queue_duplicate && queue_full) begin
        events[pwe_pkg::EV_LEARN_QUEUE_DROP] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_access) begin
      kind <= tbl_req.write ? KIND_ACCESS_WRITE : KIND_ACCESS_READ;
      operation_write <= tbl_req.write;
      operation_by_index <= 1'b1;
      operation_index <= tbl_req.index;
      operation_entry <= tbl_req.wdata[77:0];
      new_write <= 1'b0;
      age_out <= 1'b0;
    end else if (start_age) begin
      kind <= KIND_AGE;
      operation_write <= 1'b0;
      operation_by_index <= 1'b1;
      operation_index <= age_pointer;
    end else if (start_learn) begin
      kind <= KIND_LEARN;
      operation_write <= 1'b0;
      operation_by_index <= 1'b0;
      operation_key <= queue_key[queue_read_pointer];
      engine_source <= queue_source[queue_read_pointer];
    end else if (answered) begin
      operation_write <= 1'b1;
      new_write <= (kind == KIND_LEARN) & learn_new;
      age_out <= (kind == KIND_AGE) & age_expire;
      if (kind == KIND_AGE) begin
        operation_entry <= age_entry;
      end else begin
        operation_index[12:11] <= learn_way;
        operation_entry <= learn_entry;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tbl_rdata <= '0;
    end else if (answered && kind == KIND_ACCESS_READ) begin
      tbl_rdata <= {50'b0, result_entry};
    end else begin
      tbl_rdata <= '0;
    end
  end

endmodule
