module pwe_registers (
  input logic clk,
  input logic rst_n,
  input logic block_ready,

  // request from pclk
  input logic req,
  input logic [15:0] req_addr,
  input logic req_write,
  input logic [31:0] req_wdata,

  // reply to pclk
  output logic ack,
  output logic busy,
  output logic [31:0] reply_data,
  output logic reply_error,

  // configuration and tables
  output pwe_pkg::cfg_t cfg,
  output pwe_pkg::tbl_req_t tbl_req,
  input logic tbl_ack,
  input logic [127:0] tbl_rdata,

  input logic [pwe_pkg::EVENTS-1:0] events
);

  localparam logic [31:0] ID_VALUE = 32'h5057_4531;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0004;
  localparam logic [15:0] ADDR_LABEL_BASE = 16'h0008;
  localparam logic [15:0] ADDR_REORDER_TIMEOUT = 16'h000c;
  localparam logic [15:0] ADDR_AGE_PERIOD = 16'h0010;
  localparam logic [15:0] ADDR_TABLE_INDEX = 16'h0020;
  localparam logic [15:0] ADDR_TABLE_CMD = 16'h0024;
  localparam logic [15:0] ADDR_TABLE_DATA0 = 16'h0030;
  localparam logic [15:0] ADDR_TABLE_DATA1 = 16'h0034;
  localparam logic [15:0] ADDR_TABLE_DATA2 = 16'h0038;
  localparam logic [15:0] ADDR_TABLE_DATA3 = 16'h003c;

  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    TABLE,
    REPLY
  } state_t;

  state_t state;
  logic req_sync;
  logic req_seen;
  logic accept;
  logic [15:0] addr;
  logic write;
  logic [31:0] wdata;
  logic [12:0] table_index;
  logic [127:0] table_data;
  logic [pwe_pkg::EVENTS-1:0] events_q;
  logic [31:0] counter [pwe_pkg::EVENTS];
  logic [31:0] counter_value;
  logic counter_mapped;
  logic [31:0] read_data;
  logic mapped;
  logic [2:0] command_table;
  logic command_write;
  logic command_seq;
  logic index_valid;
  logic table_start;

  pwe_sync #(
    .WIDTH(1)
  ) u_req_sync (
    .clk(clk),
    .d(req),
    .q(req_sync)
  );

  // req_seen resets high, so a request left high across a reset is not taken until it falls and rises again
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_seen <= 1'b1;
    end else begin
      req_seen <= req_sync;
    end
  end

  // a request that rises while the block is not ready is dropped, and pclk ends it with an error
  assign accept = (state == IDLE) & req_sync & ~req_seen & block_ready;

  // request capture
  always_ff @(posedge clk) begin
    if (accept) begin
      addr <= req_addr;
      write <= req_write;
      wdata <= req_wdata;
    end
  end

  // counter read select
  always_comb begin
    counter_mapped = (addr[15:8] == 8'h01) & (addr[1:0] == 2'b00) & (addr[7:2] < 6'(pwe_pkg::EVENTS));
    counter_value = '0;
    for (int i = 0; i < pwe_pkg::EVENTS; i++) begin
      if (addr[6:2] == 5'(i)) begin
        counter_value = counter[i];
      end
    end
  end

  // read data and decode
  always_comb begin
    read_data = '0;
    mapped = 1'b1;
    case (addr)
      ADDR_ID: read_data = ID_VALUE;
      ADDR_CTRL: read_data = {30'd0, cfg.learn_enable, cfg.forward_enable};
      ADDR_LABEL_BASE: read_data = {12'd0, cfg.label_base};
      ADDR_REORDER_TIMEOUT: read_data = {16'd0, cfg.reorder_timeout};
      ADDR_AGE_PERIOD: read_data = {16'd0, cfg.age_period};
      ADDR_TABLE_INDEX: read_data = {19'd0, table_index};
      ADDR_TABLE_CMD: read_data = '0;
      ADDR_TABLE_DATA0: read_data = table_data[31:0];
      ADDR_TABLE_DATA1: read_data = table_data[63:32];
      ADDR_TABLE_DATA2: read_data = table_data[95:64];
      ADDR_TABLE_DATA3: read_data = table_data[127:96];
      default: begin
        read_data = counter_value;
        mapped = counter_mapped;
      end
    endcase
  end

  // table command check
  assign command_table = wdata[2:0];
  assign command_write = wdata[8];
  assign command_seq = wdata[9] & wdata[8] & (wdata[2:1] == 2'b00);

  always_comb begin
    case (command_table)
      pwe_pkg::TBL_RX_CONTEXT: index_valid = (table_index[12:10] == 3'd0);
      pwe_pkg::TBL_TX_CONTEXT: index_valid = (table_index[12:10] == 3'd0);
      pwe_pkg::TBL_TEMPLATE: index_valid = (table_index[12:10] == 3'd0) & (table_index[1:0] != 2'd3);
      pwe_pkg::TBL_MAC: index_valid = 1'b1;
      pwe_pkg::TBL_INSTANCE: index_valid = (table_index[12:8] == 5'd0);
      pwe_pkg::TBL_FLOOD: index_valid = (table_index[12:8] == 5'd0);
      default: index_valid = 1'b0;
    endcase
  end

  assign table_start = (state == ACCESS) & write & (addr == ADDR_TABLE_CMD) & index_valid;

  // access sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      ack <= 1'b0;
      busy <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (accept) begin
            busy <= 1'b1;
            state <= ACCESS;
          end
        end
        ACCESS: begin
          if (table_start) begin
            state <= TABLE;
          end else begin
            ack <= 1'b1;
            state <= REPLY;
          end
        end
        TABLE: begin
          if (tbl_ack) begin
            ack <= 1'b1;
            state <= REPLY;
          end
        end
        default: begin
          if (~req_sync) begin
            ack <= 1'b0;
            busy <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // reply, held until the next access
  always_ff @(posedge clk) begin
    if (state == ACCESS) begin
      reply_data <= read_data;
      reply_error <= ~mapped | (write & (addr == ADDR_TABLE_CMD) & ~index_valid);
    end
  end

  // register writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg.forward_enable <= 1'b0;
      cfg.learn_enable <= 1'b0;
      cfg.label_base <= '0;
      cfg.reorder_timeout <= 16'h0100;
      cfg.age_period <= '0;
      table_index <= '0;
    end else if ((state == ACCESS) & write) begin
      case (addr)
        ADDR_CTRL: begin
          cfg.forward_enable <= wdata[0];
          cfg.learn_enable <= wdata[1];
        end
        ADDR_LABEL_BASE: cfg.label_base <= wdata[19:0];
        ADDR_REORDER_TIMEOUT: cfg.reorder_timeout <= wdata[15:0];
        ADDR_AGE_PERIOD: cfg.age_period <= wdata[15:0];
        ADDR_TABLE_INDEX: table_index <= wdata[12:0];
        default: ;
      endcase
    end
  end

  // table data, written over apb or loaded by a read command
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_data <= '0;
    end else if ((state == TABLE) & tbl_ack & ~tbl_req.write) begin
      table_data <= tbl_rdata;
    end else if ((state == ACCESS) & write) begin
      case (addr)
        ADDR_TABLE_DATA0: table_data[31:0] <= wdata;
        ADDR_TABLE_DATA1: table_data[63:32] <= wdata;
        ADDR_TABLE_DATA2: table_data[95:64] <= wdata;
        ADDR_TABLE_DATA3: table_data[127:96] <= wdata;
        default: ;
      endcase
    end
  end

  // table request, held until the owner answers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tbl_req.valid <= 1'b0;
    end else if (table_start) begin
      tbl_req.valid <= 1'b1;
    end else if (tbl_ack) begin
      tbl_req.valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (table_start) begin
      tbl_req.table_id <= command_table;
      tbl_req.write <= command_write;
      tbl_req.seq <= command_seq;
      tbl_req.index <= table_index;
      tbl_req.wdata <= table_data;
    end
  end

  // event counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events_q <= '0;
    end else begin
      events_q <= events;
    end
  end

  for (genvar i = 0; i < pwe_pkg::EVENTS; i++) begin : g_counter
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        counter[i] <= '0;
      end else if (events_q[i]) begin
        counter[i] <= counter[i] + 32'd1;
      end
    end
  end

endmodule
