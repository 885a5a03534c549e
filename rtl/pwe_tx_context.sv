module pwe_tx_context (
  input logic clk,
  input logic rst_n,
  input logic scan_en,

  // operation entering the pipeline
  input logic op_valid,
  input logic op_table,
  input logic [9:0] op_pseudowire,
  input logic [13:0] op_length,
  input logic table_write,
  input logic table_sequence,
  input logic [63:0] table_wdata,

  // context memories
  output logic [3:0] sram_ce,
  output logic sram_we,
  output logic [7:0] sram_addr,
  output logic [63:0] sram_wdata,
  input logic [63:0] sram_rdata [4],

  // frame record
  output logic record_valid,
  output logic record_drop,
  output logic [7:0] record_template,
  output logic [19:0] record_label,
  output logic [2:0] record_class,
  output logic [7:0] record_ttl,
  output logic record_control_word,
  output logic record_udp,
  output logic record_vlan,
  output logic [3:0] record_words,
  output logic [15:0] record_sequence,
  output logic [13:0] record_length,

  // table answer
  output logic table_ack,
  output logic [63:0] table_rdata,

  output logic context_drop
);

  // context word fields
  localparam int VALID = 63;
  localparam int CONTROL_WORD = 62;
  localparam int SEQUENCING = 61;
  localparam int UDP = 60;
  localparam int VLAN = 59;

  // read stage
  logic valid1;
  logic table1;
  logic [9:0] pseudowire1;
  logic [13:0] length1;
  logic [3:0] read_done;
  logic [63:0] capture [4];

  // resolve stage
  logic valid2;
  logic table2;
  logic [9:0] pseudowire2;
  logic [13:0] length2;
  logic hit4;
  logic hit5;

  // updated words in flight
  logic valid3;
  logic [9:0] pseudowire3;
  logic [63:0] word3;
  logic write3;
  logic valid4;
  logic [9:0] pseudowire4;
  logic [63:0] word4;
  logic write4;
  logic [63:0] word5;

  logic [63:0] stored;
  logic [63:0] newest;
  logic [15:0] sent;
  logic advance;
  logic writes;
  logic [63:0] updated;
  logic write_now3;
  logic write_now4;

  // memory port: a read always wins, and a write-back it meets waits one cycle
  assign write_now3 = write3 & ~op_valid;
  assign write_now4 = write4;
  assign sram_we = write_now3 | write_now4;
  assign sram_addr = write_now4 ? pseudowire4[7:0] : write_now3 ? pseudowire3[7:0] : op_pseudowire[7:0];
  assign sram_wdata = write_now4 ? word4 : word3;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      sram_ce[m] = (op_valid & (op_pseudowire[9:8] == 2'(m)))
                 | (write_now3 & (pseudowire3[9:8] == 2'(m)))
                 | (write_now4 & (pseudowire4[9:8] == 2'(m)));
    end
  end

  // capture beside each macro
  for (genvar m = 0; m < 4; m++) begin : g_capture
    logic capture_clk;
    logic [63:0] held;

    pwe_clock_gate u_gate (
      .clk(clk),
      .enable(read_done[m]),
      .rst_n(rst_n),
      .test_enable(scan_en),
      .gclk(capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      held <= sram_rdata[m];
    end

    assign capture[m] = held;
  end

  // pipeline control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      valid4 <= 1'b0;
      write3 <= 1'b0;
      write4 <= 1'b0;
      read_done <= '0;
    end else begin
      valid1 <= op_valid;
      valid2 <= valid1;
      valid3 <= valid2;
      valid4 <= valid3;
      write3 <= valid2 & writes;
      write4 <= write3 & op_valid;
      read_done <= sram_ce & {4{~sram_we}};
    end
  end

  // operations enter at least two cycles apart, so only the two updates ahead of a read can still be
  // unwritten when it lands; the address compare runs one stage ahead, so the resolve stage only selects
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table1 <= 1'b0;
      table2 <= 1'b0;
    end else begin
      table1 <= op_table;
      table2 <= table1;
    end
  end

  always_ff @(posedge clk) begin
    pseudowire1 <= op_pseudowire;
    length1 <= op_length;
    pseudowire2 <= pseudowire1;
    length2 <= length1;
    hit4 <= valid3 & (pseudowire3 == pseudowire1);
    hit5 <= valid4 & (pseudowire4 == pseudowire1);
  end

  // newest value of the word
  assign stored = capture[pseudowire2[9:8]];
  assign newest = hit4 ? word4 : hit5 ? word5 : stored;

  // sequence: the number after 65535 is 1
  assign sent = (newest[15:0] == 16'hffff) ? 16'd1 : newest[15:0] + 16'd1;
  assign advance = newest[VALID] & newest[CONTROL_WORD] & newest[SEQUENCING];

  // update per operation
  always_comb begin
    updated = newest;
    writes = 1'b0;
    if (table2) begin
      writes = table_write;
      if (table_write & table_sequence) begin
        updated[15:0] = table_wdata[15:0];
      end else if (table_write) begin
        updated[63:16] = table_wdata[63:16];
      end
    end else if (advance) begin
      writes = 1'b1;
      updated[15:0] = sent;
    end
  end

  always_ff @(posedge clk) begin
    pseudowire3 <= pseudowire2;
    word3 <= updated;
    pseudowire4 <= pseudowire3;
    word4 <= word3;
    word5 <= word4;
  end

  // frame record
  assign record_valid = valid2 & ~table2;
  assign record_drop = ~newest[VALID];
  assign record_control_word = newest[CONTROL_WORD];
  assign record_udp = newest[UDP];
  assign record_vlan = newest[VLAN];
  assign record_words = newest[58:55];
  assign record_class = newest[54:52];
  assign record_label = newest[51:32];
  assign record_template = newest[31:24];
  assign record_ttl = newest[23:16];
  assign record_sequence = advance ? sent : 16'd0;
  assign record_length = length2;

  // table answer and drop event
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_ack <= 1'b0;
      context_drop <= 1'b0;
    end else begin
      table_ack <= valid2 & table2;
      context_drop <= record_valid & record_drop;
    end
  end

  // in the answer cycle the update register holds the word that was read
  assign table_rdata = table_ack ? word3 : 64'd0;

endmodule
