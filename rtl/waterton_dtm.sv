// Waterton-DTM: downstream traffic manager of one TWDM port. Frames enter on a
// 256-bit stream at 400 MHz, wait in a 1,024-cell buffer and leave on one of
// eight 64-bit egress streams at 200 MHz, chosen at 800 MHz by the scheduler.
// Every block-to-block path between two rates goes through a dtm_xfifo, a
// captured running count or toggle, or a queue macro.
module waterton_dtm
  import dtm_pkg::*;
#(
  parameter int SKID_DEPTH = 2
) (
  // clock, reset, align, test
  input  logic         clk_800,
  input  logic         rst_800_n,
  input  logic         rst_400_n,
  input  logic         rst_200_n,
  input  logic         align,
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // ingress
  input  logic         in_tvalid,
  output logic         in_tready,
  input  logic         in_tlast,
  input  logic [21:0]  in_tuser,
  input  logic [255:0] in_tdata,

  // responses
  output logic         rsp_tvalid,
  input  logic         rsp_tready,
  output logic         rsp_tlast,
  output logic [31:0]  rsp_tdata,

  // frame tick
  input  logic         frame_tick,

  // egress
  output logic         eg0_tvalid,
  input  logic         eg0_tready,
  output logic         eg0_tlast,
  output logic [10:0]  eg0_tuser,
  output logic [7:0]   eg0_tkeep,
  output logic [63:0]  eg0_tdata,
  output logic         eg1_tvalid,
  input  logic         eg1_tready,
  output logic         eg1_tlast,
  output logic [10:0]  eg1_tuser,
  output logic [7:0]   eg1_tkeep,
  output logic [63:0]  eg1_tdata,
  output logic         eg2_tvalid,
  input  logic         eg2_tready,
  output logic         eg2_tlast,
  output logic [10:0]  eg2_tuser,
  output logic [7:0]   eg2_tkeep,
  output logic [63:0]  eg2_tdata,
  output logic         eg3_tvalid,
  input  logic         eg3_tready,
  output logic         eg3_tlast,
  output logic [10:0]  eg3_tuser,
  output logic [7:0]   eg3_tkeep,
  output logic [63:0]  eg3_tdata,
  output logic         eg4_tvalid,
  input  logic         eg4_tready,
  output logic         eg4_tlast,
  output logic [10:0]  eg4_tuser,
  output logic [7:0]   eg4_tkeep,
  output logic [63:0]  eg4_tdata,
  output logic         eg5_tvalid,
  input  logic         eg5_tready,
  output logic         eg5_tlast,
  output logic [10:0]  eg5_tuser,
  output logic [7:0]   eg5_tkeep,
  output logic [63:0]  eg5_tdata,
  output logic         eg6_tvalid,
  input  logic         eg6_tready,
  output logic         eg6_tlast,
  output logic [10:0]  eg6_tuser,
  output logic [7:0]   eg6_tkeep,
  output logic [63:0]  eg6_tdata,
  output logic         eg7_tvalid,
  input  logic         eg7_tready,
  output logic         eg7_tlast,
  output logic [10:0]  eg7_tuser,
  output logic [7:0]   eg7_tkeep,
  output logic [63:0]  eg7_tdata
);

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  // clocks and resets
  logic clk_fast;
  logic clk_mid;
  logic clk_slow;
  logic rise_400;
  logic rise_200;
  logic close_800;
  logic flush_800;
  logic own_800;
  logic all_800;
  logic close_400;
  logic flush_400;
  logic all_400;
  logic close_200;
  logic flush_200;
  logic own_200;
  logic all_200;

  dtm_clocks u_clocks (
    .clk_800    (clk_800),
    .scan_clk   (scan_clk),
    .scan_mode  (scan_mode),
    .align      (align),
    .rst_800_n  (rst_800_n),
    .rst_400_n  (rst_400_n),
    .rst_200_n  (rst_200_n),
    .clk_fast   (clk_fast),
    .clk_mid    (clk_mid),
    .clk_slow   (clk_slow),
    .rise_400   (rise_400),
    .rise_200   (rise_200),
    .close_800  (close_800),
    .flush_800  (flush_800),
    .own_800    (own_800),
    .all_800    (all_800),
    .close_400  (close_400),
    .flush_400  (flush_400),
    .all_400    (all_400),
    .close_200  (close_200),
    .flush_200  (flush_200),
    .own_200    (own_200),
    .all_200    (all_200)
  );

  // crossings between the ingress, the 800 MHz units and the payload buffer
  logic                 desc_push;
  logic [DESC_W-1:0]    desc_wdata;
  logic                 desc_full;
  logic                 desc_valid;
  logic [DESC_W-1:0]    desc_rdata;
  logic                 desc_pop;

  dtm_xfifo #(.WIDTH(DESC_W), .DEPTH(4), .WR_SHOWS_POINTER(1'b1)) u_desc_fifo (
    .wr_clk     (clk_mid),
    .wr_publish (1'b1),
    .wr_flush   (flush_400),
    .wr_push    (desc_push),
    .wr_data    (desc_wdata),
    .wr_full    (desc_full),
    .rd_clk     (clk_fast),
    .rd_publish (!rise_400),
    .rd_flush   (flush_800),
    .rd_pop     (desc_pop),
    .rd_valid   (desc_valid),
    .rd_data    (desc_rdata)
  );

  logic                 cmd_push;
  logic [CMD_W-1:0]     cmd_wdata;
  logic                 cmd_full;
  logic                 cmd_valid;
  logic [CMD_W-1:0]     cmd_rdata;
  logic                 cmd_pop;

  // Commands taken before a reset are carried out after it, so only the reset
  // of all three domains empties the command queue.
  dtm_xfifo #(.WIDTH(CMD_W), .DEPTH(4), .WR_SHOWS_POINTER(1'b1)) u_cmd_fifo (
    .wr_clk     (clk_mid),
    .wr_publish (1'b1),
    .wr_flush   (all_400),
    .wr_push    (cmd_push),
    .wr_data    (cmd_wdata),
    .wr_full    (cmd_full),
    .rd_clk     (clk_fast),
    .rd_publish (!rise_400),
    .rd_flush   (all_800),
    .rd_pop     (cmd_pop),
    .rd_valid   (cmd_valid),
    .rd_data    (cmd_rdata)
  );

  logic                 alloc_push;
  logic [CELL_W-1:0]    alloc_wdata;
  logic                 alloc_full;
  logic                 alloc_valid;
  logic [CELL_W-1:0]    alloc_rdata;
  logic                 alloc_pop;

  dtm_xfifo #(.WIDTH(CELL_W), .DEPTH(4), .RD_SHOWS_POINTER(1'b1)) u_alloc_fifo (
    .wr_clk     (clk_fast),
    .wr_publish (!rise_400),
    .wr_flush   (flush_800),
    .wr_push    (alloc_push),
    .wr_data    (alloc_wdata),
    .wr_full    (alloc_full),
    .rd_clk     (clk_mid),
    .rd_publish (1'b1),
    .rd_flush   (flush_400),
    .rd_pop     (alloc_pop),
    .rd_valid   (alloc_valid),
    .rd_data    (alloc_rdata)
  );

  logic                 batch_push;
  logic [BATCH_W-1:0]   batch_wdata;
  logic                 batch_full;
  logic                 batch_valid;
  logic [BATCH_W-1:0]   batch_rdata;
  logic                 batch_pop;

  dtm_xfifo #(.WIDTH(BATCH_W), .DEPTH(4), .WR_SHOWS_POINTER(1'b1)) u_batch_fifo (
    .wr_clk     (clk_mid),
    .wr_publish (1'b1),
    .wr_flush   (flush_400),
    .wr_push    (batch_push),
    .wr_data    (batch_wdata),
    .wr_full    (batch_full),
    .rd_clk     (clk_fast),
    .rd_publish (!rise_400),
    .rd_flush   (flush_800),
    .rd_pop     (batch_pop),
    .rd_valid   (batch_valid),
    .rd_data    (batch_rdata)
  );

  logic                  prefetch_push;
  logic [PREFETCH_W-1:0] prefetch_wdata;
  logic                  prefetch_full;
  logic                  prefetch_valid;
  logic [PREFETCH_W-1:0] prefetch_rdata;
  logic                  prefetch_pop;

  dtm_xfifo #(.WIDTH(PREFETCH_W), .DEPTH(8), .RD_SHOWS_POINTER(1'b1)) u_prefetch_fifo (
    .wr_clk     (clk_fast),
    .wr_publish (!rise_400),
    .wr_flush   (flush_800),
    .wr_push    (prefetch_push),
    .wr_data    (prefetch_wdata),
    .wr_full    (prefetch_full),
    .rd_clk     (clk_mid),
    .rd_publish (1'b1),
    .rd_flush   (flush_400),
    .rd_pop     (prefetch_pop),
    .rd_valid   (prefetch_valid),
    .rd_data    (prefetch_rdata)
  );

  logic                 rsp_push;
  logic [RSP_W-1:0]     rsp_wdata;
  logic                 rsp_full;
  logic                 rsp_valid;
  logic [RSP_W-1:0]     rsp_rdata;
  logic                 rsp_pop;

  dtm_xfifo #(.WIDTH(RSP_W), .DEPTH(8), .RD_SHOWS_POINTER(1'b1)) u_rsp_fifo (
    .wr_clk     (clk_fast),
    .wr_publish (!rise_200),
    .wr_flush   (flush_800),
    .wr_push    (rsp_push),
    .wr_data    (rsp_wdata),
    .wr_full    (rsp_full),
    .rd_clk     (clk_slow),
    .rd_publish (1'b1),
    .rd_flush   (flush_200),
    .rd_pop     (rsp_pop),
    .rd_valid   (rsp_valid),
    .rd_data    (rsp_rdata)
  );

  // ingress
  logic                 wr_valid;
  logic [CELL_W-1:0]    wr_cell;
  logic [CELL_W-1:0]    wr_next;
  logic                 wr_last;
  logic                 wr_abort;
  logic [CELL_BITS-1:0] wr_data;
  logic [CELL_W-1:0]    freed_count;
  logic                 open_valid;
  logic [CELL_W-1:0]    open_head;
  logic [CELLS_W-1:0]   open_written;
  logic [15:0]          abort_count;
  logic [15:0]          length_error_count;
  logic [ORDER_W-1:0]   commands_in;
  logic [ORDER_W-1:0]   frames_in;
  logic [ORDER_W-1:0]   writes_done;

  dtm_ingress u_ingress (
    .clk                (clk_mid),
    .close              (close_400),
    .flush              (flush_400),
    .all_reset          (all_400),
    .in_tvalid          (in_tvalid),
    .in_tready          (in_tready),
    .in_tlast           (in_tlast),
    .in_tuser           (in_tuser),
    .in_tdata           (in_tdata),
    .alloc_valid        (alloc_valid),
    .alloc_cell         (alloc_rdata),
    .alloc_pop          (alloc_pop),
    .freed_count        (freed_count),
    .wr_valid           (wr_valid),
    .wr_cell            (wr_cell),
    .wr_next            (wr_next),
    .wr_last            (wr_last),
    .wr_abort           (wr_abort),
    .wr_data    (wr_data),
    .desc_push          (desc_push),
    .desc_data          (desc_wdata),
    .desc_full          (desc_full),
    .cmd_push           (cmd_push),
    .cmd_data           (cmd_wdata),
    .cmd_full           (cmd_full),
    .commands_in        (commands_in),
    .frames_in          (frames_in),
    .writes_done        (writes_done),
    .open_valid         (open_valid),
    .open_head          (open_head),
    .open_written       (open_written),
    .abort_count        (abort_count),
    .length_error_count (length_error_count)
  );

  // per-wavelength crossings around the egress engines
  logic [NUM_WL-1:0]                req_push;
  logic [NUM_WL-1:0][REQ_W-1:0]     req_wdata;
  logic [NUM_WL-1:0]                req_full;
  logic [NUM_WL-1:0]                req_valid;
  logic [NUM_WL-1:0][REQ_W-1:0]     req_rdata;
  logic [NUM_WL-1:0]                req_pop;

  logic [NUM_WL-1:0]                head_req_push;
  logic [NUM_WL-1:0][HEAD_REQ_W-1:0] head_req_wdata;
  logic [NUM_WL-1:0]                head_req_full;
  logic [NUM_WL-1:0]                head_req_valid;
  logic [NUM_WL-1:0][HEAD_REQ_W-1:0] head_req_rdata;
  logic [NUM_WL-1:0]                head_req_pop;

  logic [NUM_WL-1:0]                hcell_push;
  logic [NUM_WL-1:0]                bcell_push;
  logic [NUM_WL-1:0][CELL_BITS-1:0] cell_wdata;
  logic [NUM_WL-1:0]                hcell_full;
  logic [NUM_WL-1:0]                bcell_full;
  logic [NUM_WL-1:0]                hcell_valid;
  logic [NUM_WL-1:0][CELL_BITS-1:0] hcell_rdata;
  logic [NUM_WL-1:0]                hcell_pop;
  logic [NUM_WL-1:0]                bcell_valid;
  logic [NUM_WL-1:0][CELL_BITS-1:0] bcell_rdata;
  logic [NUM_WL-1:0]                bcell_pop;

  logic [NUM_WL-1:0]                blink_push;
  logic [NUM_WL-1:0][LINK_W-1:0]    link_wdata;
  logic [NUM_WL-1:0]                blink_full;
  logic [NUM_WL-1:0]                blink_valid;
  logic [NUM_WL-1:0][LINK_W-1:0]    blink_rdata;
  logic [NUM_WL-1:0]                blink_pop;

  logic [NUM_WL-1:0]                q_push;
  logic [QWORD_W-1:0]               q_wdata;
  logic [NUM_WL-1:0]                q_almost_full;
  logic [NUM_WL-1:0]                q_wr_empty;
  logic [NUM_WL-1:0]                q_valid;
  logic [NUM_WL-1:0][QWORD_W-1:0]   q_rdata;
  logic [NUM_WL-1:0]                q_pop;

  logic [NUM_WL-1:0]                head_busy;
  logic [NUM_WL-1:0]                prefetch_done;
  logic [NUM_WL-1:0][QUOTA_W-1:0]   read_count;

  logic [NUM_WL-1:0]                eg_tvalid;
  logic [NUM_WL-1:0]                eg_tready;
  logic [NUM_WL-1:0]                eg_tlast;
  logic [NUM_WL-1:0][10:0]          eg_tuser;
  logic [NUM_WL-1:0][7:0]           eg_tkeep;
  logic [NUM_WL-1:0][63:0]          eg_tdata;

  for (genvar w = 0; w < NUM_WL; w++) begin : g_wl
    dtm_xfifo #(.WIDTH(REQ_W), .DEPTH(2), .WR_SHOWS_POINTER(1'b1), .RD_SHOWS_POINTER(1'b1)) u_req_fifo (
      .wr_clk     (clk_slow),
      .wr_publish (1'b1),
      .wr_flush   (flush_200),
      .wr_push    (req_push[w]),
      .wr_data    (req_wdata[w]),
      .wr_full    (req_full[w]),
      .rd_clk     (clk_mid),
      .rd_publish (1'b1),
      .rd_flush   (flush_400),
      .rd_pop     (req_pop[w]),
      .rd_valid   (req_valid[w]),
      .rd_data    (req_rdata[w])
    );

    dtm_xfifo #(.WIDTH(HEAD_REQ_W), .DEPTH(1), .WR_SHOWS_POINTER(1'b1), .RD_SHOWS_POINTER(1'b1)) u_head_req_fifo (
      .wr_clk     (clk_slow),
      .wr_publish (1'b1),
      .wr_flush   (flush_200),
      .wr_push    (head_req_push[w]),
      .wr_data    (head_req_wdata[w]),
      .wr_full    (head_req_full[w]),
      .rd_clk     (clk_mid),
      .rd_publish (1'b1),
      .rd_flush   (flush_400),
      .rd_pop     (head_req_pop[w]),
      .rd_valid   (head_req_valid[w]),
      .rd_data    (head_req_rdata[w])
    );

    dtm_xfifo #(.WIDTH(CELL_BITS), .DEPTH(1), .WR_SHOWS_POINTER(1'b1), .RD_SHOWS_POINTER(1'b1)) u_hcell_fifo (
      .wr_clk     (clk_mid),
      .wr_publish (1'b1),
      .wr_flush   (flush_400),
      .wr_push    (hcell_push[w]),
      .wr_data    (cell_wdata[w]),
      .wr_full    (hcell_full[w]),
      .rd_clk     (clk_slow),
      .rd_publish (1'b1),
      .rd_flush   (flush_200),
      .rd_pop     (hcell_pop[w]),
      .rd_valid   (hcell_valid[w]),
      .rd_data    (hcell_rdata[w])
    );

    dtm_xfifo #(.WIDTH(CELL_BITS), .DEPTH(2), .WR_SHOWS_POINTER(1'b1), .RD_SHOWS_POINTER(1'b1)) u_bcell_fifo (
      .wr_clk     (clk_mid),
      .wr_publish (1'b1),
      .wr_flush   (flush_400),
      .wr_push    (bcell_push[w]),
      .wr_data    (cell_wdata[w]),
      .wr_full    (bcell_full[w]),
      .rd_clk     (clk_slow),
      .rd_publish (1'b1),
      .rd_flush   (flush_200),
      .rd_pop     (bcell_pop[w]),
      .rd_valid   (bcell_valid[w]),
      .rd_data    (bcell_rdata[w])
    );

    dtm_xfifo #(.WIDTH(LINK_W), .DEPTH(2), .RD_SHOWS_POINTER(1'b1)) u_blink_fifo (
      .wr_clk     (clk_fast),
      .wr_publish (!rise_200),
      .wr_flush   (flush_800),
      .wr_push    (blink_push[w]),
      .wr_data    (link_wdata[w]),
      .wr_full    (blink_full[w]),
      .rd_clk     (clk_slow),
      .rd_publish (1'b1),
      .rd_flush   (flush_200),
      .rd_pop     (blink_pop[w]),
      .rd_valid   (blink_valid[w]),
      .rd_data    (blink_rdata[w])
    );

    dtm_queue u_queue (
      .wclk         (clk_fast),
      .wpublish     (!rise_200),
      .wflush       (flush_800),
      .push         (q_push[w]),
      .wdata        (q_wdata),
      .almost_full  (q_almost_full[w]),
      .wr_empty     (q_wr_empty[w]),
      .rclk         (clk_slow),
      .rflush       (flush_200),
      .pop          (q_pop[w]),
      .rd_valid   (q_valid[w]),
      .rdata        (q_rdata[w])
    );

    dtm_egress #(.SKID_DEPTH(SKID_DEPTH)) u_egress (
      .clk           (clk_slow),
      .close         (close_200),
      .flush         (flush_200),
      .own_reset     (own_200),
      .all_reset     (all_200),
      .q_valid       (q_valid[w]),
      .q_data        (q_rdata[w]),
      .q_pop         (q_pop[w]),
      .req_push      (req_push[w]),
      .req_data      (req_wdata[w]),
      .req_full      (req_full[w]),
      .head_req_push (head_req_push[w]),
      .head_req_data (head_req_wdata[w]),
      .head_req_full (head_req_full[w]),
      .hcell_valid   (hcell_valid[w]),
      .hcell_data    (hcell_rdata[w]),
      .hcell_pop     (hcell_pop[w]),
      .bcell_valid   (bcell_valid[w]),
      .bcell_data    (bcell_rdata[w]),
      .bcell_pop     (bcell_pop[w]),
      .blink_valid   (blink_valid[w]),
      .blink_data    (blink_rdata[w]),
      .blink_pop     (blink_pop[w]),
      .head_busy     (head_busy[w]),
      .prefetch_done (prefetch_done[w]),
      .tvalid        (eg_tvalid[w]),
      .tready        (eg_tready[w]),
      .tlast         (eg_tlast[w]),
      .tuser         (eg_tuser[w]),
      .tkeep         (eg_tkeep[w]),
      .tdata         (eg_tdata[w])
    );
  end

  // payload buffer
  dtm_payload u_payload (
    .clk            (clk_mid),
    .flush          (flush_400),
    .wr_valid       (wr_valid),
    .wr_cell        (wr_cell),
    .wr_next        (wr_next),
    .wr_last        (wr_last),
    .wr_abort       (wr_abort),
    .wr_data    (wr_data),
    .open_valid     (open_valid),
    .open_head      (open_head),
    .open_written   (open_written),
    .req_valid      (req_valid),
    .req_data       (req_rdata),
    .req_pop        (req_pop),
    .head_req_valid (head_req_valid),
    .head_req_data  (head_req_rdata),
    .head_req_pop   (head_req_pop),
    .prefetch_valid (prefetch_valid),
    .prefetch_data  (prefetch_rdata),
    .prefetch_pop   (prefetch_pop),
    .batch_push     (batch_push),
    .batch_data     (batch_wdata),
    .batch_full     (batch_full),
    .hcell_push     (hcell_push),
    .hcell_full     (hcell_full),
    .bcell_push     (bcell_push),
    .bcell_full     (bcell_full),
    .cell_data      (cell_wdata),
    .read_count     (read_count)
  );

  // cell links and free lists
  logic                 drain_req_valid;
  logic [CELL_W-1:0]    drain_req_cell;
  logic                 drain_req_ready;
  logic                 drain_rsp_valid;
  logic [LINK_W-1:0]    drain_rsp_link;

  dtm_links u_links (
    .clk             (clk_fast),
    .publish         (!rise_400),
    .flush           (flush_800),
    .batch_valid     (batch_valid),
    .batch_data      (batch_rdata),
    .batch_pop       (batch_pop),
    .alloc_push      (alloc_push),
    .alloc_data      (alloc_wdata),
    .alloc_full      (alloc_full),
    .freed_count     (freed_count),
    .blink_push      (blink_push),
    .blink_full      (blink_full),
    .link_data       (link_wdata),
    .drain_req_valid (drain_req_valid),
    .drain_req_cell  (drain_req_cell),
    .drain_req_ready (drain_req_ready),
    .drain_rsp_valid (drain_rsp_valid),
    .drain_rsp_link  (drain_rsp_link)
  );

  // drain of dropped frames
  logic                 drop_valid;
  logic [CELL_W-1:0]    drop_head;
  logic [CELLS_W-1:0]   drop_cells;
  logic                 drop_ready;

  dtm_drain u_drain (
    .clk             (clk_fast),
    .flush           (flush_800),
    .drop_valid      (drop_valid),
    .drop_head       (drop_head),
    .drop_cells      (drop_cells),
    .drop_ready      (drop_ready),
    .open_valid      (open_valid),
    .open_head       (open_head),
    .open_written    (open_written),
    .drain_req_valid (drain_req_valid),
    .drain_req_cell  (drain_req_cell),
    .drain_req_ready (drain_req_ready),
    .drain_rsp_valid (drain_rsp_valid),
    .drain_rsp_link  (drain_rsp_link)
  );

  // frame tick
  logic tick_toggle;

  dtm_tick u_tick (
    .clk         (clk_slow),
    .frame_tick  (frame_tick),
    .tick_toggle (tick_toggle)
  );

  // scheduler with its channel map, and the configuration registers
  logic [BUDGET_W-1:0]              cfg_budget_reload;
  logic [QUOTA_W-1:0]               cfg_backlog;
  logic [QUOTA_W-1:0]               cfg_hold_quota;
  logic [NUM_WL-1:0][QUOTA_W-1:0]   cfg_wl_quota;
  logic                             cfg_frame_count_write;
  logic [15:0]                      cfg_frame_count_value;
  logic                             cm_req_valid;
  logic                             cm_req_write;
  logic [ONU_W-1:0]                 cm_req_addr;
  logic [31:0]                      cm_req_wdata;
  logic                             cm_req_ready;
  logic                             cm_rsp_valid;
  logic [31:0]                      cm_rsp_rdata;
  logic                             frames_ahead;
  logic [15:0]                      frame_count;
  logic [NUM_WL-1:0][BUDGET_W-1:0]  budget;
  logic [NUM_WL-1:0][QUOTA_W-1:0]   cells_held;
  logic [QUOTA_W-1:0]               hold_cells;
  logic [5:0]                       hold_entries;
  logic [15:0]                      drop_count;
  logic [15:0]                      retune_count;

  dtm_sched u_sched (
    .clk                   (clk_fast),
    .flush                 (flush_800),
    .own_reset             (own_800),
    .desc_valid            (desc_valid),
    .desc_data             (desc_rdata),
    .desc_pop              (desc_pop),
    .frames_in             (frames_in),
    .frames_ahead          (frames_ahead),
    .tick_toggle           (tick_toggle),
    .q_push                (q_push),
    .q_data                (q_wdata),
    .q_almost_full         (q_almost_full),
    .q_wr_empty            (q_wr_empty),
    .prefetch_push         (prefetch_push),
    .prefetch_data         (prefetch_wdata),
    .prefetch_full         (prefetch_full),
    .head_busy             (head_busy),
    .prefetch_done         (prefetch_done),
    .read_count            (read_count),
    .drop_valid            (drop_valid),
    .drop_head             (drop_head),
    .drop_cells            (drop_cells),
    .drop_ready            (drop_ready),
    .cfg_budget_reload     (cfg_budget_reload),
    .cfg_backlog           (cfg_backlog),
    .cfg_hold_quota        (cfg_hold_quota),
    .cfg_wl_quota          (cfg_wl_quota),
    .cfg_frame_count_write (cfg_frame_count_write),
    .cfg_frame_count_value (cfg_frame_count_value),
    .cm_req_valid          (cm_req_valid),
    .cm_req_write          (cm_req_write),
    .cm_req_addr           (cm_req_addr),
    .cm_req_wdata          (cm_req_wdata),
    .cm_req_ready          (cm_req_ready),
    .cm_rsp_valid          (cm_rsp_valid),
    .cm_rsp_rdata          (cm_rsp_rdata),
    .frame_count           (frame_count),
    .budget                (budget),
    .cells_held            (cells_held),
    .hold_cells            (hold_cells),
    .hold_entries          (hold_entries),
    .drop_count            (drop_count),
    .retune_count          (retune_count)
  );

  dtm_config u_config (
    .clk                   (clk_fast),
    .mid_rise              (rise_400),
    .close                 (close_800),
    .flush                 (flush_800),
    .own_reset             (own_800),
    .all_reset             (all_800),
    .cmd_valid             (cmd_valid),
    .cmd_data              (cmd_rdata),
    .cmd_pop               (cmd_pop),
    .commands_in           (commands_in),
    .frames_ahead          (frames_ahead),
    .writes_done           (writes_done),
    .rsp_push              (rsp_push),
    .rsp_data              (rsp_wdata),
    .rsp_full              (rsp_full),
    .cfg_budget_reload     (cfg_budget_reload),
    .cfg_backlog           (cfg_backlog),
    .cfg_hold_quota        (cfg_hold_quota),
    .cfg_wl_quota          (cfg_wl_quota),
    .cfg_frame_count_write (cfg_frame_count_write),
    .cfg_frame_count_value (cfg_frame_count_value),
    .cm_req_valid          (cm_req_valid),
    .cm_req_write          (cm_req_write),
    .cm_req_addr           (cm_req_addr),
    .cm_req_wdata          (cm_req_wdata),
    .cm_req_ready          (cm_req_ready),
    .cm_rsp_valid          (cm_rsp_valid),
    .cm_rsp_rdata          (cm_rsp_rdata),
    .frame_count           (frame_count),
    .budget                (budget),
    .cells_held            (cells_held),
    .hold_cells            (hold_cells),
    .hold_entries          (hold_entries),
    .drop_count            (drop_count),
    .retune_count          (retune_count),
    .abort_count           (abort_count),
    .length_error_count    (length_error_count)
  );

  // response port
  dtm_rsp_port u_rsp_port (
    .clk        (clk_slow),
    .close      (close_200),
    .flush      (flush_200),
    .own_reset  (own_200),
    .all_reset  (all_200),
    .rsp_valid  (rsp_valid),
    .rsp_data   (rsp_rdata),
    .rsp_pop    (rsp_pop),
    .tvalid     (rsp_tvalid),
    .tready     (rsp_tready),
    .tlast      (rsp_tlast),
    .tdata      (rsp_tdata)
  );

  // egress ports
  assign eg_tready = {eg7_tready, eg6_tready, eg5_tready, eg4_tready, eg3_tready, eg2_tready, eg1_tready, eg0_tready};

  assign eg0_tvalid = eg_tvalid[0];
  assign eg0_tlast  = eg_tlast[0];
  assign eg0_tuser  = eg_tuser[0];
  assign eg0_tkeep  = eg_tkeep[0];
  assign eg0_tdata  = eg_tdata[0];
  assign eg1_tvalid = eg_tvalid[1];
  assign eg1_tlast  = eg_tlast[1];
  assign eg1_tuser  = eg_tuser[1];
  assign eg1_tkeep  = eg_tkeep[1];
  assign eg1_tdata  = eg_tdata[1];
  assign eg2_tvalid = eg_tvalid[2];
  assign eg2_tlast  = eg_tlast[2];
  assign eg2_tuser  = eg_tuser[2];
  assign eg2_tkeep  = eg_tkeep[2];
  assign eg2_tdata  = eg_tdata[2];
  assign eg3_tvalid = eg_tvalid[3];
  assign eg3_tlast  = eg_tlast[3];
  assign eg3_tuser  = eg_tuser[3];
  assign eg3_tkeep  = eg_tkeep[3];
  assign eg3_tdata  = eg_tdata[3];
  assign eg4_tvalid = eg_tvalid[4];
  assign eg4_tlast  = eg_tlast[4];
  assign eg4_tuser  = eg_tuser[4];
  assign eg4_tkeep  = eg_tkeep[4];
  assign eg4_tdata  = eg_tdata[4];
  assign eg5_tvalid = eg_tvalid[5];
  assign eg5_tlast  = eg_tlast[5];
  assign eg5_tuser  = eg_tuser[5];
  assign eg5_tkeep  = eg_tkeep[5];
  assign eg5_tdata  = eg_tdata[5];
  assign eg6_tvalid = eg_tvalid[6];
  assign eg6_tlast  = eg_tlast[6];
  assign eg6_tuser  = eg_tuser[6];
  assign eg6_tkeep  = eg_tkeep[6];
  assign eg6_tdata  = eg_tdata[6];
  assign eg7_tvalid = eg_tvalid[7];
  assign eg7_tlast  = eg_tlast[7];
  assign eg7_tuser  = eg_tuser[7];
  assign eg7_tkeep  = eg_tkeep[7];
  assign eg7_tdata  = eg_tdata[7];

endmodule
