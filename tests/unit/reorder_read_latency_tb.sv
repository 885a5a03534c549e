module reorder_read_latency_tb;

  localparam int BOUND = 4;

  logic clk;
  logic rst_n;
  logic write_valid;
  logic [7:0] write_chunk;
  logic [2:0] write_word;
  logic [255:0] write_data;
  logic write_ready;
  logic read_valid;
  logic [7:0] read_chunk;
  logic [2:0] read_word;
  logic read_data_valid;
  logic [255:0] read_data;

  pwe_reorder_buffer dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .write_valid(write_valid),
    .write_chunk(write_chunk),
    .write_word(write_word),
    .write_data(write_data),
    .write_ready(write_ready),
    .read_valid(read_valid),
    .read_chunk(read_chunk),
    .read_word(read_word),
    .read_data_valid(read_data_valid),
    .read_data(read_data)
  );

  initial begin
    clk = 0;
    forever #0.5 clk = ~clk;
  end

  int errors;
  int worst;
  int cycle;
  logic [255:0] stored [256][8];
  bit written [256][8];

  // reads in flight: the cycle each was presented and the word it asked for
  int request_cycle[$];
  logic [255:0] request_data[$];

  always @(posedge clk)
    cycle <= cycle + 1;

  function automatic logic [255:0] pattern(input int chunk, input int word, input int round);
    logic [255:0] value;
    for (int i = 0; i < 8; i++)
      value[32*i +: 32] = {8'(chunk), 8'(word), 8'(round), 8'(i)} ^ (32'h9e37_79b9 * (chunk * 8 + word + 1 + i));
    return value;
  endfunction

  // each cycle that shows read data is matched with the oldest request
  always @(negedge clk) begin
    if (rst_n && read_data_valid === 1'b1) begin
      if (request_cycle.size() == 0) begin
        $display("read data without a request at cycle %0d", cycle);
        errors++;
      end else begin
        int latency;
        logic [255:0] want;
        latency = cycle - request_cycle.pop_front();
        want = request_data.pop_front();
        if (read_data !== want) begin
          $display("read data %h at cycle %0d, want %h", read_data, cycle, want);
          errors++;
        end
        if (latency > worst)
          worst = latency;
      end
    end
  end

  task automatic write_word_now(input int chunk, input int word, input logic [255:0] data);
    write_valid = 1'b1;
    write_chunk = 8'(chunk);
    write_word = 3'(word);
    write_data = data;
  endtask

  // the request is presented in the cycle after this negedge's edge
  task automatic present_read(input int chunk, input int word);
    read_valid = 1'b1;
    read_chunk = 8'(chunk);
    read_word = 3'(word);
    request_cycle.push_back(cycle);
    request_data.push_back(stored[chunk][word]);
  endtask

  initial begin
    int round = 0;
    rst_n = 0;
    write_valid = 0;
    write_chunk = 0;
    write_word = 0;
    write_data = 0;
    read_valid = 0;
    read_chunk = 0;
    read_word = 0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1;

    // fill chunks 0 to 15 word by word
    for (int chunk = 0; chunk < 16; chunk++)
      for (int word = 0; word < 8; word++) begin
        stored[chunk][word] = pattern(chunk, word, round);
        write_word_now(chunk, word, stored[chunk][word]);
        @(posedge clk);
        while (write_ready !== 1'b1)
          @(posedge clk);
        @(negedge clk);
      end
    write_valid = 0;
    repeat (8) @(negedge clk);

    // single reads, then back-to-back reads of every word of two chunks
    for (int word = 0; word < 8; word++) begin
      present_read(3, word);
      @(negedge clk);
      read_valid = 0;
      repeat (6) @(negedge clk);
    end
    for (int chunk = 1; chunk < 3; chunk++)
      for (int word = 0; word < 2; word++) begin
        present_read(chunk, word);
        @(negedge clk);
      end
    read_valid = 0;
    repeat (8) @(negedge clk);

    // reads of two-word frames in chunks 1 and 2 while chunks 9 and 10 are written on the same banks
    round = 1;
    for (int pass = 0; pass < 6; pass++) begin
      int reads = 0;
      int writes = 0;
      int read_list [4][2] = '{'{1, 0}, '{1, 1}, '{2, 0}, '{2, 1}};
      int write_list [4][2] = '{'{9, 0}, '{9, 1}, '{10, 0}, '{10, 1}};
      logic [255:0] next_data [4];
      for (int i = 0; i < 4; i++)
        next_data[i] = pattern(write_list[i][0], write_list[i][1], round + pass);
      while (reads < 4 || writes < 4) begin
        if (writes < 4)
          write_word_now(write_list[writes][0], write_list[writes][1], next_data[writes]);
        else
          write_valid = 0;
        if (reads < 4 && (pass % 2 == 0 || reads < writes + 1)) begin
          present_read(read_list[reads][0], read_list[reads][1]);
          reads++;
        end else begin
          read_valid = 0;
        end
        @(posedge clk);
        if (write_valid && write_ready === 1'b1) begin
          stored[write_list[writes][0]][write_list[writes][1]] = next_data[writes];
          writes++;
        end
        @(negedge clk);
      end
      write_valid = 0;
      read_valid = 0;
      repeat (8) @(negedge clk);
      for (int i = 0; i < 4; i++) begin
        present_read(write_list[i][0], write_list[i][1]);
        @(negedge clk);
      end
      read_valid = 0;
      repeat (8) @(negedge clk);
    end

    if (request_cycle.size() != 0) begin
      $display("%0d reads never returned data", request_cycle.size());
      errors++;
    end
    $display("FIGURE reorder_read_cycles %0d", worst);
    if (worst > BOUND) begin
      $display("reorder buffer read takes %0d cycles, above the bound of %0d", worst, BOUND);
      errors++;
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #20000;
    $display("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
