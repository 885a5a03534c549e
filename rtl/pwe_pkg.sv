package pwe_pkg;

  localparam int DATA_BITS = 256;
  localparam int KEEP_BITS = 32;

  // one stream beat
  typedef struct packed {
    logic [DATA_BITS-1:0] data;
    logic [KEEP_BITS-1:0] keep;
    logic first;
    logic last;
    logic error;
  } beat_t;

  // forwarding descriptor, tuser bits 41:2 of both traffic-manager outputs
  typedef struct packed {
    logic [10:0] source;
    logic split_horizon;
    logic [7:0] flood_list;
    logic [7:0] instance_id;
    logic [10:0] destination;
    logic flood;
  } descriptor_t;

  // configuration broadcast from the register file
  typedef struct packed {
    logic forward_enable;
    logic learn_enable;
    logic [19:0] label_base;
    logic [15:0] reorder_timeout;
    logic [15:0] age_period;
  } cfg_t;

  // table ids
  localparam logic [2:0] TBL_RX_CONTEXT = 3'd0;
  localparam logic [2:0] TBL_TX_CONTEXT = 3'd1;
  localparam logic [2:0] TBL_TEMPLATE = 3'd2;
  localparam logic [2:0] TBL_MAC = 3'd3;
  localparam logic [2:0] TBL_INSTANCE = 3'd4;
  localparam logic [2:0] TBL_FLOOD = 3'd5;

  // indirect table request, held until the owner acknowledges
  typedef struct packed {
    logic valid;
    logic [2:0] table_id;
    logic write;
    logic seq;
    logic [12:0] index;
    logic [127:0] wdata;
  } tbl_req_t;

  // event bits, one counter each
  localparam int EV_DECAP_FRAME = 0;
  localparam int EV_DECAP_HEADER_DROP = 1;
  localparam int EV_DECAP_LABEL_DROP = 2;
  localparam int EV_DECAP_CW_DROP = 3;
  localparam int EV_REORDER_IN_ORDER = 4;
  localparam int EV_REORDER_BUFFERED = 5;
  localparam int EV_REORDER_STALE_DROP = 6;
  localparam int EV_REORDER_RESYNC = 7;
  localparam int EV_REORDER_TIMEOUT = 8;
  localparam int EV_REORDER_NO_CONTEXT = 9;
  localparam int EV_REORDER_FULL_SKIP = 10;
  localparam int EV_REORDER_ERROR_DROP = 11;
  localparam int EV_RESOLVER_UNICAST = 12;
  localparam int EV_RESOLVER_FLOOD = 13;
  localparam int EV_ACCESS_FRAME = 14;
  localparam int EV_LEARN_WRITE = 15;
  localparam int EV_LEARN_QUEUE_DROP = 16;
  localparam int EV_LEARN_STATIC_DROP = 17;
  localparam int EV_AGE_OUT = 18;
  localparam int EV_ENCAP_FRAME = 19;
  localparam int EV_ENCAP_ERROR_DROP = 20;
  localparam int EV_ENCAP_CONTEXT_DROP = 21;
  localparam int EV_ACC_DISABLED_DROP = 22;
  localparam int EV_NET_DISABLED_DROP = 23;
  localparam int EV_TM_DISABLED_DROP = 24;
  localparam int EVENTS = 25;

endpackage
