module pwe_apb (
  input logic pclk,
  input logic rst_n,

  // apb slave
  input logic [15:0] apb_paddr,
  input logic apb_psel,
  input logic apb_penable,
  input logic apb_pwrite,
  input logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,

  // levels from clk
  input logic block_ready,
  input logic busy,
  input logic ack,
  input logic [31:0] reply_data,
  input logic reply_error,

  // request into clk
  output logic req,
  output logic [15:0] req_addr,
  output logic req_write,
  output logic [31:0] req_wdata
);

  typedef enum logic [1:0] {
    SETTLE,
    IDLE,
    REQUEST,
    DONE
  } state_t;

  state_t state;
  logic settled;
  logic ready_sync;
  logic busy_sync;
  logic ack_sync;
  logic access;
  logic clear;
  logic issue;

  pwe_sync #(
    .WIDTH(3)
  ) u_sync (
    .clk(pclk),
    .d({block_ready, busy, ack}),
    .q({ready_sync, busy_sync, ack_sync})
  );

  // transfers are taken in the access phase only
  assign access = apb_psel & apb_penable;

  // an old access must be finished in clk before a new request rises
  assign clear = ~busy_sync & ~ack_sync;
  assign issue = (state == IDLE) & access & ready_sync & clear;

  // access control
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      state <= SETTLE;
      settled <= 1'b0;
      req <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
      case (state)
        // the synchronized lines may still predate the reset for one cycle
        SETTLE: begin
          settled <= 1'b1;
          if (settled & clear) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (access & ~ready_sync) begin
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            state <= DONE;
          end else if (issue) begin
            req <= 1'b1;
            state <= REQUEST;
          end
        end
        // the master gives an access up at presetn, which reaches rst_n three edges late, so the request
        // is dropped unanswered once the access phase is gone and its acknowledge cannot end the next access
        REQUEST: begin
          if (~access) begin
            req <= 1'b0;
            state <= IDLE;
          end else if (~ready_sync) begin
            req <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            state <= DONE;
          end else if (ack_sync) begin
            req <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= reply_error;
            if (~req_write & ~reply_error) begin
              apb_prdata <= reply_data;
            end
            state <= DONE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // request bundle, held while the request is high
  always_ff @(posedge pclk) begin
    if (issue) begin
      req_addr <= apb_paddr;
      req_write <= apb_pwrite;
      req_wdata <= apb_pwdata;
    end
  end

endmodule
