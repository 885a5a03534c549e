module pwe_mac_table (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        lookup_valid,
  input  logic [55:0] lookup_key,

  input  logic        operation_valid,
  output logic        operation_ready,
  input  logic        operation_write,
  input  logic        operation_by_index,
  input  logic [55:0] operation_key,
  input  logic [12:0] operation_index,
  input  logic [77:0] operation_entry,

  output logic        result_valid,
  output logic        result_engine,
  output logic        result_hit,
  output logic [1:0]  result_way,
  output logic [77:0] result_entry,
  output logic [3:0]  result_way_valid,
  output logic [3:0]  result_way_static,
  output logic [7:0]  result_way_age,

  output logic        sweep_done
);

  localparam int ROTATION [4] = '{0, 17, 31, 45};

  function automatic logic [10:0] fold(input logic [55:0] value);
    fold = value[10:0] ^ value[21:11] ^ value[32:22] ^ value[43:33] ^ value[54:44] ^ {10'b0, value[55]};
  endfunction

  // slot selection
  logic        take_operation;
  logic        issue_valid;
  logic        issue_engine;
  logic        issue_write;
  logic        issue_by_index;
  logic [55:0] issue_key;
  logic [1:0]  issue_way;
  logic [10:0] issue_row;

  assign operation_ready = sweep_done & ~lookup_valid;
  assign take_operation = operation_valid & operation_ready;
  assign issue_valid = sweep_done & (lookup_valid | operation_valid);
  assign issue_engine = ~lookup_valid;
  assign issue_write = take_operation & operation_write;
  assign issue_by_index = take_operation & operation_by_index;
  assign issue_key = lookup_valid ? lookup_key : operation_key;
  assign issue_way = operation_index[12:11];
  assign issue_row = operation_index[10:0];

  // cycle 1: key, rows and macro controls
  logic        sweeping;
  logic [10:0] sweep_row;
  logic        key_valid;
  logic        key_engine;
  logic        key_by_index;
  logic [1:0]  key_way;
  logic [55:0] key;
  logic [3:0]  macro_ce;
  logic [3:0]  macro_we;
  logic [10:0] macro_row [4];
  logic [77:0] macro_wdata;

  assign sweeping = ~sweep_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_done <= 1'b0;
      sweep_row <= '0;
    end else if (sweeping) begin
      sweep_row <= sweep_row + 11'd1;
      sweep_done <= &sweep_row;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_valid <= 1'b0;
    end else begin
      key_valid <= issue_valid & ~issue_write;
    end
  end

  always_ff @(posedge clk) begin
    key_engine <= issue_engine;
    key_by_index <= issue_by_index;
    key_way <= issue_way;
    key <= issue_key;
    macro_wdata <= sweeping ? '0 : operation_entry;
  end

  for (genvar w = 0; w < 4; w++) begin : g_issue
    logic [55:0] rotated;
    logic        way_selected;

    assign rotated = (issue_key << ROTATION[w]) | (issue_key >> (56 - ROTATION[w]));
    assign way_selected = issue_way == w;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        macro_ce[w] <= 1'b0;
        macro_we[w] <= 1'b0;
      end else begin
        macro_ce[w] <= sweeping | (issue_valid & (~issue_write | way_selected));
        macro_we[w] <= sweeping | (issue_write & way_selected);
      end
    end

    always_ff @(posedge clk) begin
      if (sweeping) begin
        macro_row[w] <= sweep_row;
      end else if (issue_by_index) begin
        macro_row[w] <= issue_row;
      end else begin
        macro_row[w] <= fold(rotated);
      end
    end
  end

  // cycle 2: macro read, data captured beside the macros
  logic        read_valid;
  logic        read_engine;
  logic        read_by_index;
  logic [1:0]  read_way;
  logic [55:0] read_key;
  logic [77:0] captured [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= key_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_engine <= key_engine;
    read_by_index <= key_by_index;
    read_way <= key_way;
    read_key <= key;
  end

  for (genvar w = 0; w < 4; w++) begin : g_way
    logic [38:0] rdata_lo;
    logic [38:0] rdata_hi;

    pwe_sram_2048x39 u_sram_lo (
      .clk   (clk),
      .ce    (macro_ce[w]),
      .we    (macro_we[w]),
      .addr  (macro_row[w]),
      .wdata (macro_wdata[38:0]),
      .rdata (rdata_lo)
    );

    pwe_sram_2048x39 u_sram_hi (
      .clk   (clk),
      .ce    (macro_ce[w]),
      .we    (macro_we[w]),
      .addr  (macro_row[w]),
      .wdata (macro_wdata[77:39]),
      .rdata (rdata_hi)
    );

    always_ff @(posedge clk) begin
      captured[w] <= {rdata_hi, rdata_lo};
    end
  end

  logic        capture_valid;
  logic        capture_engine;
  logic        capture_by_index;
  logic [1:0]  capture_way;
  logic [55:0] capture_key;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    capture_engine <= read_engine;
    capture_by_index <= read_by_index;
    capture_way <= read_way;
    capture_key <= read_key;
  end

  // cycle 3: tag compare
  logic        compare_valid;
  logic        compare_engine;
  logic        compare_by_index;
  logic [1:0]  compare_way;
  logic [3:0]  compare_match;
  logic [21:0] compare_low [4];
  logic [55:0] compare_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= capture_valid;
    end
  end

  always_ff @(posedge clk) begin
    compare_engine <= capture_engine;
    compare_by_index <= capture_by_index;
    compare_way <= capture_way;
    compare_high <= capture_by_index ? captured[capture_way][77:22] : capture_key;
  end

  for (genvar w = 0; w < 4; w++) begin : g_compare
    always_ff @(posedge clk) begin
      compare_match[w] <= captured[w][0] & (captured[w][77:22] == capture_key);
      compare_low[w] <= captured[w][21:0];
    end
  end

  // cycle 4: hit way select
  logic        hit;
  logic [1:0]  hit_way;
  logic [1:0]  chosen_way;
  logic [21:0] chosen_low;

  assign hit = |compare_match;

  always_comb begin
    hit_way = 2'd0;
    for (int w = 3; w >= 0; w--) begin
      if (compare_match[w]) begin
        hit_way = 2'(w);
      end
    end
  end

  assign chosen_way = compare_by_index ? compare_way : hit_way;
  assign chosen_low = compare_low[chosen_way];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= compare_valid;
    end
  end

  always_ff @(posedge clk) begin
    result_engine <= compare_engine;
    result_hit <= hit & ~compare_by_index;
    result_way <= chosen_way;
    result_entry <= {compare_high, chosen_low};
  end

  for (genvar w = 0; w < 4; w++) begin : g_status
    always_ff @(posedge clk) begin
      result_way_valid[w] <= compare_low[w][0];
      result_way_static[w] <= compare_low[w][1];
      result_way_age[2*w+:2] <= compare_low[w][3:2];
    end
  end

endmodule
