module mac_lookup_latency_tb;

  localparam int BOUND = 5;
  localparam int ROTATION [4] = '{0, 17, 31, 45};

  logic clk;
  logic rst_n;
  logic lookup_valid;
  logic [55:0] lookup_key;
  logic operation_valid;
  logic operation_ready;
  logic operation_write;
  logic operation_by_index;
  logic [55:0] operation_key;
  logic [12:0] operation_index;
  logic [77:0] operation_entry;
  logic result_valid;
  logic result_engine;
  logic result_hit;
  logic [1:0] result_way;
  logic [77:0] result_entry;
  logic [3:0] result_way_valid;
  logic [3:0] result_way_static;
  logic [7:0] result_way_age;
  logic sweep_done;

  pwe_mac_table dut (
    .clk(clk),
    .rst_n(rst_n),
    .lookup_valid(lookup_valid),
    .lookup_key(lookup_key),
    .operation_valid(operation_valid),
    .operation_ready(operation_ready),
    .operation_write(operation_write),
    .operation_by_index(operation_by_index),
    .operation_key(operation_key),
    .operation_index(operation_index),
    .operation_entry(operation_entry),
    .result_valid(result_valid),
    .result_engine(result_engine),
    .result_hit(result_hit),
    .result_way(result_way),
    .result_entry(result_entry),
    .result_way_valid(result_way_valid),
    .result_way_static(result_way_static),
    .result_way_age(result_way_age),
    .sweep_done(sweep_done)
  );

  initial begin
    clk = 0;
    forever #0.5 clk = ~clk;
  end

  int errors;
  int worst;
  int measured;

  function automatic logic [10:0] row_of(input logic [55:0] key, input int way);
    logic [55:0] r;
    r = ROTATION[way] == 0 ? key : (key << ROTATION[way]) | (key >> (56 - ROTATION[way]));
    return r[10:0] ^ r[21:11] ^ r[32:22] ^ r[43:33] ^ r[54:44] ^ {10'b0, r[55]};
  endfunction

  function automatic void check_hash(input logic [55:0] key, input logic [43:0] rows);
    for (int w = 0; w < 4; w++)
      if (row_of(key, w) !== rows[11*(3-w) +: 11]) begin
        $display("hash of %h in way %0d is %h, the specification gives %h", key, w, row_of(key, w), rows[11*(3-w) +: 11]);
        errors++;
      end
  endfunction

  task automatic write_entry(input int way, input logic [55:0] key, input logic [10:0] destination);
    @(negedge clk);
    operation_valid = 1'b1;
    operation_write = 1'b1;
    operation_by_index = 1'b1;
    operation_key = key;
    operation_index = {2'(way), row_of(key, way)};
    operation_entry = {key, 7'd0, destination, 2'd0, 1'b0, 1'b1};
    @(posedge clk);
    while (operation_ready !== 1'b1)
      @(posedge clk);
    @(negedge clk);
    operation_valid = 1'b0;
    operation_write = 1'b0;
    operation_by_index = 1'b0;
  endtask

  // cycles from the cycle that presents the key to the first cycle that shows its result
  task automatic lookup(input logic [55:0] key, input bit hit, input int way, input logic [10:0] destination);
    int count;
    @(negedge clk);
    lookup_valid = 1'b1;
    lookup_key = key;
    @(negedge clk);
    lookup_valid = 1'b0;
    count = 1;
    while (!(result_valid === 1'b1 && result_engine === 1'b0) && count < 20) begin
      @(negedge clk);
      count++;
    end
    if (count >= 20) begin
      $display("lookup of %h gave no result", key);
      errors++;
      return;
    end
    if (result_hit !== hit || (hit && (result_way !== 2'(way) || result_entry[77:22] !== key
                                       || result_entry[14:4] !== destination || result_entry[0] !== 1'b1))) begin
      $display("lookup of %h: hit %b way %0d entry %h, want hit %b way %0d destination %h",
               key, result_hit, result_way, result_entry, hit, way, destination);
      errors++;
    end
    measured = count;
    if (count > worst)
      worst = count;
  endtask

  initial begin
    logic [55:0] keys [4];
    int sweep;
    rst_n = 0;
    lookup_valid = 0;
    lookup_key = '0;
    operation_valid = 0;
    operation_write = 0;
    operation_by_index = 0;
    operation_key = '0;
    operation_index = '0;
    operation_entry = '0;

    check_hash(56'h00000000000001, {11'h001, 11'h040, 11'h200, 11'h002});
    check_hash(56'h80000000000000, {11'h001, 11'h020, 11'h100, 11'h001});
    check_hash(56'h05001b21000010, {11'h4c9, 11'h465, 11'h59e, 11'h4f9});
    check_hash(56'hff0123456789ab, {11'h72f, 11'h1bf, 11'h719, 11'h5d2});

    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1;
    sweep = 0;
    while (sweep_done !== 1'b1 && sweep < 5000) begin
      @(posedge clk);
      sweep++;
    end
    if (sweep_done !== 1'b1) begin
      $display("the table never finished its sweep");
      $display("BENCH FAIL");
      $finish;
    end

    // one entry in each way, then hits, misses and back-to-back keys
    keys[0] = 56'h05001b21000010;
    keys[1] = 56'h07020304050607;
    keys[2] = 56'h0900aabbccddee;
    keys[3] = 56'hff0123456789ab;
    for (int w = 0; w < 4; w++)
      write_entry(w, keys[w], 11'h400 | 11'(17 * w + 3));
    repeat (8) @(posedge clk);
    for (int w = 0; w < 4; w++)
      lookup(keys[w], 1, w, 11'h400 | 11'(17 * w + 3));
    lookup(56'h05001b21000011, 0, 0, 0);
    lookup(56'h00000000000001, 0, 0, 0);

    $display("FIGURE mac_lookup_cycles %0d", worst);
    if (worst > BOUND) begin
      $display("MAC lookup takes %0d cycles, above the bound of %0d", worst, BOUND);
      errors++;
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #100000;
    $display("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
