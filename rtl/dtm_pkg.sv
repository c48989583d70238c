package dtm_pkg;

  // sizes
  localparam int NUM_WL = 8;
  localparam int CELL_BITS = 256;
  localparam int CELL_W = 10;
  localparam int ONU_W = 10;
  localparam int LEN_W = 11;
  localparam int CELLS_W = 6;
  localparam int BUDGET_W = 18;
  localparam int QUOTA_W = 11;
  localparam int MIN_FRAME_BYTES = 64;
  localparam int MAX_FRAME_BYTES = 1518;
  localparam int TOTAL_CELLS = 1024;

  // defaults after a reset of clk_800
  localparam int BUDGET_RELOAD_DEFAULT = 155468;
  localparam int WL_QUOTA_DEFAULT = 96;
  localparam int HOLD_QUOTA_DEFAULT = 192;
  localparam int QUOTA_SUM_MAX = 960;
  localparam int BACKLOG_DEFAULT = 64;
  localparam int QUEUE_ALMOST_FULL = 60;

  // descriptor, ingress to scheduler
  localparam int DESC_W = 41;
  localparam int DESC_ONU = 0;
  localparam int DESC_LEN = 10;
  localparam int DESC_HEAD = 21;
  localparam int DESC_SECOND = 31;

  // queue word, scheduler to egress engine
  localparam int QWORD_W = 64;
  localparam int QWORD_PREFETCHED = 31;
  localparam int QWORD_SECOND = 32;

  // configuration command and response
  localparam int CMD_W = 50;
  localparam int CMD_ADDR = 32;
  localparam int CMD_OP = 48;
  localparam logic [1:0] OP_WRITE = 2'b01;
  localparam logic [1:0] OP_READ = 2'b10;
  localparam int RSP_W = 33;

  // running counts that keep frames and configuration commands in stream order
  localparam int ORDER_W = 4;

  // payload grants and ingress writes, as seen by the link manager
  localparam int BATCH_W = 53;
  localparam int BATCH_WR_VALID = 0;
  localparam int BATCH_WR_CELL = 1;
  localparam int BATCH_WR_NEXT = 11;
  localparam int BATCH_WR_LAST = 21;
  localparam int BATCH_WR_ABORT = 22;
  localparam int BATCH_G0 = 23;
  localparam int BATCH_G1 = 38;
  localparam int GRANT_W = 15;
  localparam int GRANT_VALID = 0;
  localparam int GRANT_CELL = 1;
  localparam int GRANT_WL = 11;
  localparam int GRANT_HEAD = 14;

  // head-cell prefetch, scheduler to payload
  localparam int PREFETCH_W = 13;

  // body cell read request, egress engine to payload
  localparam int REQ_W = 30;
  localparam int REQ_CELL = 0;
  localparam int REQ_FRAME = 10;
  localparam int REQ_INDEX = 20;
  localparam int REQ_DUE = 26;

  // head cell read request
  localparam int HEAD_REQ_W = 14;
  localparam int HEAD_REQ_CELL = 0;
  localparam int HEAD_REQ_DUE = 10;

  // beats to a request's due beat, saturated
  localparam int DUE_W = 4;

  // link word and link result
  localparam int LINK_W = 11;
  localparam int LINK_NEXT = 0;
  localparam int LINK_ABORT = 10;

endpackage
