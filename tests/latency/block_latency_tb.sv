module block_latency_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_HALF = 0.3555;
  localparam real PCLK_HALF = 5.0;
  localparam int PRESET_CYCLES = 4;
  localparam int SWEEP_LIMIT = 5000;
  localparam int READ_BOUND = 4;
  localparam int LOOKUP_BOUND = 5;
  localparam int ROTATION [4] = '{0, 17, 31, 45};

  `include "../block_bench.svh"

  always #(CLK_HALF) clk = ~clk;
  always #(PCLK_HALF) pclk = ~pclk;

  logic read_valid;
  logic [7:0] read_chunk;
  logic [2:0] read_word;
  wire read_data_valid;
  wire [255:0] read_data;
  logic lookup_valid;
  logic [55:0] lookup_key;
  wire result_valid;
  wire result_engine;
  wire result_hit;
  wire [1:0] result_way;
  wire [77:0] result_entry;
  wire sweep_done;

  latency_probes probes (.*);

  int cycle = 0;
  int errors = 0;
  bit checking = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // buffer contents and table entries
  function automatic logic [255:0] pattern(input int chunk, input int word);
    logic [255:0] value;
    for (int i = 0; i < 8; i++)
      value[32*i +: 32] = {8'(chunk), 8'(word), 8'hb1, 8'(i)} ^ (32'h9e37_79b9 * (chunk * 8 + word + 1 + i));
    return value;
  endfunction

  function automatic logic [10:0] row_of(input logic [55:0] key, input int way);
    logic [55:0] rotated;
    rotated = ROTATION[way] == 0 ? key : (key << ROTATION[way]) | (key >> (56 - ROTATION[way]));
    return rotated[10:0] ^ rotated[21:11] ^ rotated[32:22] ^ rotated[43:33] ^ rotated[54:44] ^ {10'b0, rotated[55]};
  endfunction

  function automatic logic [10:0] destination_of(input int way);
    return 11'h400 | 11'(17 * way + 3);
  endfunction

  // requests in flight, each with the cycle it was presented in and what it must return
  int read_cycle[$];
  logic [255:0] read_want[$];
  int reads = 0;
  int reads_done = 0;
  int read_worst = 0;

  int lookup_cycle[$];
  logic [55:0] lookup_want_key[$];
  int lookup_want_way[$];
  int lookups = 0;
  int lookups_done = 0;
  int lookup_worst = 0;

  // results are matched in order with the oldest request at each falling edge
  always @(negedge clk) begin
    int latency;
    logic [255:0] data;
    logic [55:0] key;
    int way;
    bit hit;

    if (checking && $isunknown({read_data_valid, result_valid})) begin
      $display("read data valid %b, result valid %b at cycle %0d", read_data_valid, result_valid, cycle);
      errors++;
    end
    if (checking && read_data_valid === 1'b1) begin
      if (read_cycle.size() == 0) begin
        $display("read data without a request at cycle %0d", cycle);
        errors++;
      end else begin
        latency = cycle - read_cycle.pop_front();
        data = read_want.pop_front();
        if (read_data !== data) begin
          $display("read data %h at cycle %0d, want %h", read_data, cycle, data);
          errors++;
        end
        read_worst = latency > read_worst ? latency : read_worst;
        reads_done++;
      end
    end
    if (checking && result_valid === 1'b1 && result_engine === 1'b0) begin
      if (lookup_cycle.size() == 0) begin
        $display("lookup result without a key at cycle %0d", cycle);
        errors++;
      end else begin
        latency = cycle - lookup_cycle.pop_front();
        key = lookup_want_key.pop_front();
        way = lookup_want_way.pop_front();
        hit = way >= 0;
        if (result_hit !== hit || (hit && (result_way !== 2'(way) || result_entry[77:22] !== key
                                           || result_entry[14:4] !== destination_of(way)
                                           || result_entry[0] !== 1'b1))) begin
          $display("lookup of %h: hit %b way %0d entry %h, want hit %b way %0d", key, result_hit, result_way,
                   result_entry, hit, way);
          errors++;
        end
        lookup_worst = latency > lookup_worst ? latency : lookup_worst;
        lookups_done++;
      end
    end
  end

  // a request is presented in the cycle after the falling edge at which it is set
  task automatic present_read(input int chunk, input int word);
    read_valid = 1'b1;
    read_chunk = 8'(chunk);
    read_word = 3'(word);
    read_cycle.push_back(cycle);
    read_want.push_back(pattern(chunk, word));
    reads++;
    @(negedge clk);
  endtask

  task automatic present_lookup(input logic [55:0] key, input int way);
    lookup_valid = 1'b1;
    lookup_key = key;
    lookup_cycle.push_back(cycle);
    lookup_want_key.push_back(key);
    lookup_want_way.push_back(way);
    lookups++;
    @(negedge clk);
  endtask

  task automatic idle(input int cycles);
    read_valid = 1'b0;
    lookup_valid = 1'b0;
    repeat (cycles) @(negedge clk);
  endtask

  initial begin
    logic [55:0] keys [4];
    int sweep;

    start_inputs(1'b0, 1'b0, 1'b1);
    read_valid = 1'b0;
    read_chunk = '0;
    read_word = '0;
    lookup_valid = 1'b0;
    lookup_key = '0;

    repeat (PRESET_CYCLES) @(posedge pclk);
    #1;
    presetn = 1'b1;
    rst_n = 1'b1;
    sweep = 0;
    while (sweep_done !== 1'b1 && sweep < SWEEP_LIMIT) begin
      @(posedge clk);
      sweep++;
    end
    if (sweep_done !== 1'b1) begin
      $display("the MAC table never finished its sweep");
      finish_bench(1, "unfinished table sweep");
    end
    $display("sweep done %0d cycles after the reset", sweep);

    // chunks 0 to 15 in the buffer, one entry in each way of the table
    for (int chunk = 0; chunk < 16; chunk++)
      for (int word = 0; word < 8; word++)
        probes.load_buffer_word((chunk + word) % 8, chunk, pattern(chunk, word));
    keys[0] = 56'h05001b21000010;
    keys[1] = 56'h07020304050607;
    keys[2] = 56'h0900aabbccddee;
    keys[3] = 56'hff0123456789ab;
    for (int way = 0; way < 4; way++)
      probes.load_table_entry(way, row_of(keys[way], way), {keys[way], 7'd0, destination_of(way), 4'b0001});

    @(negedge clk);
    checking = 1;
    idle(4);

    // single reads of every bank, reads of two chunks back to back, then one bank read in each cycle
    for (int word = 0; word < 8; word++) begin
      present_read(3, word);
      idle(6);
    end
    for (int chunk = 1; chunk < 3; chunk++)
      for (int word = 0; word < 8; word++)
        present_read(chunk, word);
    for (int chunk = 0; chunk < 8; chunk++)
      present_read(chunk, (9 - chunk) % 8);
    idle(10);

    // single hits and misses, then hits back to back
    for (int way = 0; way < 4; way++) begin
      present_lookup(keys[way], way);
      idle(8);
    end
    present_lookup(56'h05001b21000011, -1);
    idle(8);
    present_lookup(56'h00000000000001, -1);
    idle(8);
    for (int way = 0; way < 4; way++)
      present_lookup(keys[way], way);
    idle(12);

    checking = 0;
    $display("%0d of %0d reads and %0d of %0d lookups returned", reads_done, reads, lookups_done, lookups);
    if (reads_done != reads || lookups_done != lookups)
      errors++;
    $display("FIGURE reorder_read_cycles %0d", read_worst);
    $display("FIGURE mac_lookup_cycles %0d", lookup_worst);
    if (read_worst > READ_BOUND) begin
      $display("reorder buffer read takes %0d cycles, above the bound of %0d", read_worst, READ_BOUND);
      errors++;
    end
    if (lookup_worst > LOOKUP_BOUND) begin
      $display("MAC lookup takes %0d cycles, above the bound of %0d", lookup_worst, LOOKUP_BOUND);
      errors++;
    end
    finish_bench(errors, "latency errors");
  end

endmodule
