// Link manager: the four link macros, one per bank, and the free lists chained
// through them. Each batch from the payload takes exactly two clk_800 cycles:
// in slot A the ingress link write and the link reads of the grants, in slot B
// the free-list pushes of the granted cells. Slots a batch leaves free serve the
// drain and the free-list refill reads, and allocation fills alloc_fifo.
module dtm_links
  import dtm_pkg::*;
(
  input  logic                           clk,
  input  logic                           publish,
  input  logic                           flush,

  input  logic                           batch_valid,
  input  logic [BATCH_W-1:0]             batch_data,
  output logic                           batch_pop,

  output logic                           alloc_push,
  output logic [CELL_W-1:0]              alloc_data,
  input  logic                           alloc_full,
  output logic [CELL_W-1:0]              freed_count,

  output logic [NUM_WL-1:0]              blink_push,
  input  logic [NUM_WL-1:0]              blink_full,
  output logic [NUM_WL-1:0][LINK_W-1:0]  link_data,

  input  logic                           drain_req_valid,
  input  logic [CELL_W-1:0]              drain_req_cell,
  output logic                           drain_req_ready,
  output logic                           drain_rsp_valid,
  output logic [LINK_W-1:0]              drain_rsp_link
);

  localparam int BANKS = 4;

  // Checks start with the first flush, because before it the state is
  // whatever the flops powered up with.
  logic checks_armed;

  always @(posedge clk) begin
    checks_armed <= checks_armed | flush;
  end

  // batch slots
  logic               slot_a;
  logic               slot_b;
  logic [BATCH_W-1:0] batch_q;

  assign batch_pop = batch_valid & ~slot_a & ~flush;

  always_ff @(posedge clk) begin
    if (flush) begin
      slot_a <= 1'b0;
      slot_b <= 1'b0;
    end else begin
      slot_a <= batch_pop;
      slot_b <= slot_a;
    end
  end

  always_ff @(posedge clk) begin
    if (batch_pop) begin
      batch_q <= batch_data;
    end
  end

  // The drain's progress delay assumes that no batch waits two cycles.
  logic batch_waited;

  always @(posedge clk) begin
    batch_waited <= batch_valid & ~batch_pop & ~flush;
  end

  logic                   write_valid;
  logic [CELL_W-1:0]      write_cell;
  logic [LINK_W-1:0]      write_link;
  logic [1:0]             grant_valid;
  logic [1:0][CELL_W-1:0] grant_cell;
  logic [1:0][2:0]        grant_wl;
  logic [1:0]             grant_head;

  assign write_valid = batch_q[BATCH_WR_VALID];
  assign write_cell = batch_q[BATCH_WR_CELL +: CELL_W];
  assign write_link = {batch_q[BATCH_WR_ABORT], batch_q[BATCH_WR_NEXT +: CELL_W]};

  for (genvar p = 0; p < 2; p++) begin : g_grant
    localparam int BASE = (p == 0) ? BATCH_G0 : BATCH_G1;

    assign grant_valid[p] = batch_q[BASE + GRANT_VALID];
    assign grant_cell[p] = batch_q[BASE + GRANT_CELL +: CELL_W];
    assign grant_wl[p] = batch_q[BASE + GRANT_WL +: 3];
    assign grant_head[p] = batch_q[BASE + GRANT_HEAD];
  end

  // allocation, rotating over the banks that have a cell ready
  logic [BANKS-1:0]      pop_ready;
  logic [BANKS-1:0][7:0] pop_index;
  logic [BANKS-1:0]      pop;
  logic [1:0]            alloc_turn;
  logic [1:0]            alloc_bank;
  logic                  alloc_any;

  always_comb begin
    alloc_any = 1'b0;
    alloc_bank = '0;
    for (int offset = BANKS - 1; offset >= 0; offset--) begin
      if (pop_ready[alloc_turn + 2'(offset)]) begin
        alloc_any = 1'b1;
        alloc_bank = alloc_turn + 2'(offset);
      end
    end
  end

  assign alloc_push = alloc_any & ~alloc_full & ~flush;
  assign alloc_data = {alloc_bank, pop_index[alloc_bank]};

  always_ff @(posedge clk) begin
    if (flush) begin
      alloc_turn <= '0;
    end else if (alloc_push) begin
      alloc_turn <= alloc_bank + 2'd1;
    end
  end

  // drain cell waiting for its free-list push
  logic              drain_pending;
  logic              drain_pushed;
  logic [CELL_W-1:0] drain_cell;

  // banks
  logic [BANKS-1:0]       push;
  logic [BANKS-1:0]       drain_push;
  logic [BANKS-1:0]       drain_read;
  logic [BANKS*32-1:0]    link_read;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic              write_here;
    logic [1:0]        grant_here;
    logic              grant_read;
    logic              grant_push;
    logic              free_slot;
    logic [7:0]        grant_index;
    logic [7:0]        push_index;
    logic [7:0]        push_link;
    logic              refill_want;
    logic              refill_issue;
    logic [7:0]        refill_index;
    logic              access;
    logic              write;
    logic [7:0]        index;
    logic [LINK_W-1:0] link;
    logic              enable_q;
    logic              write_q;
    logic [7:0]        index_q;
    logic [LINK_W-1:0] link_q;

    assign write_here = slot_a & write_valid & (write_cell[CELL_W-1 -: 2] == 2'(b));
    assign grant_here[0] = grant_valid[0] & (grant_cell[0][CELL_W-1 -: 2] == 2'(b));
    assign grant_here[1] = grant_valid[1] & (grant_cell[1][CELL_W-1 -: 2] == 2'(b));
    assign grant_read = slot_a & (|grant_here);
    assign grant_push = slot_b & (|grant_here);
    assign grant_index = grant_here[0] ? grant_cell[0][7:0] : grant_cell[1][7:0];
    assign free_slot = ~write_here & ~grant_read & ~grant_push;

    // Free slot: drain push, then drain read, then refill read. The drain goes
    // first so that its handshake does not wait for the allocation decision. A
    // drain read may go in the cycle that pushes the previous drain cell in
    // another bank.
    assign drain_push[b] = free_slot & drain_pending & (drain_cell[CELL_W-1 -: 2] == 2'(b));
    assign drain_read[b] = free_slot & ~drain_push[b] & (~drain_pending | drain_pushed) & drain_req_valid
                         & (drain_req_cell[CELL_W-1 -: 2] == 2'(b));
    assign refill_issue = free_slot & ~drain_push[b] & ~drain_read[b] & refill_want;

    assign push[b] = grant_push | drain_push[b];
    assign push_index = grant_push ? grant_index : drain_cell[7:0];
    assign pop[b] = alloc_push & (alloc_bank == 2'(b));

    dtm_free_list u_free_list (
      .clk          (clk),
      .flush        (flush),
      .push         (push[b]),
      .push_index   (push_index),
      .push_link    (push_link),
      .pop          (pop[b]),
      .ready        (pop_ready[b]),
      .pop_index    (pop_index[b]),
      .refill_want  (refill_want),
      .refill_index (refill_index),
      .refill_issue (refill_issue),
      .refill_next  (link_read[32*b +: 8])
    );

    // macro registers
    assign access = write_here | grant_read | push[b] | refill_issue | drain_read[b];
    assign write = write_here | push[b];

    always_comb begin
      if (write_here) begin
        index = write_cell[7:0];
      end else if (grant_read) begin
        index = grant_index;
      end else if (push[b]) begin
        index = push_index;
      end else if (drain_read[b]) begin
        index = drain_req_cell[7:0];
      end else begin
        index = refill_index;
      end
    end

    assign link = push[b] ? {1'b0, 2'(b), push_link} : write_link;

    always_ff @(posedge clk) begin
      if (flush) begin
        enable_q <= 1'b0;
      end else begin
        enable_q <= access;
      end
    end

    always_ff @(posedge clk) begin
      if (access) begin
        write_q <= write;
        index_q <= index;
      end
      if (access && write) begin
        link_q <= link;
      end
    end

    dtm_sram_256x32 u_link (
      .clk     (clk),
      .ce_in   (enable_q),
      .we_in   (write_q),
      .addr_in (index_q),
      .wd_in   ({{(32-LINK_W){1'b0}}, link_q}),
      .rd_out  (link_read[32*b +: 32])
    );
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      drain_pending <= 1'b0;
    end else if (drain_req_ready) begin
      drain_pending <= 1'b1;
    end else if (|drain_push) begin
      drain_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_req_ready) begin
      drain_cell <= drain_req_cell;
    end
  end

  assign drain_pushed = |drain_push;
  assign drain_req_ready = |drain_read;

  // link results of the grants, to the engines
  logic [1:0]             result_addressed;
  logic [1:0]             result_reading;
  logic [1:0]             result_valid;
  logic [1:0][2:0]        result_wl;
  logic [1:0]             result_head;
  logic [1:0][LINK_W-1:0] result_link;

  for (genvar p = 0; p < 2; p++) begin : g_result
    logic [1:0] bank_q;
    logic [2:0] wl_q;
    logic       head_q;

    always_ff @(posedge clk) begin
      if (flush) begin
        result_addressed[p] <= 1'b0;
        result_reading[p] <= 1'b0;
        result_valid[p] <= 1'b0;
      end else begin
        result_addressed[p] <= slot_a & grant_valid[p];
        result_reading[p] <= result_addressed[p];
        result_valid[p] <= result_reading[p];
      end
    end

    always_ff @(posedge clk) begin
      if (slot_a) begin
        bank_q <= grant_cell[p][CELL_W-1 -: 2];
        wl_q <= grant_wl[p];
        head_q <= grant_head[p];
      end
      if (result_reading[p]) begin
        result_link[p] <= link_read[{bank_q, 5'd0} +: LINK_W];
        result_wl[p] <= wl_q;
        result_head[p] <= head_q;
      end
    end
  end

  for (genvar w = 0; w < NUM_WL; w++) begin : g_engine
    logic [1:0] here;

    assign here[0] = result_valid[0] & (result_wl[0] == 3'(w));
    assign here[1] = result_valid[1] & (result_wl[1] == 3'(w));
    assign blink_push[w] = here[0] & ~result_head[0] | here[1] & ~result_head[1];
    assign link_data[w] = here[0] ? result_link[0] : result_link[1];

    always @(posedge clk) begin
      if (checks_armed && !flush) begin
        blink_overflow: assert (!(blink_push[w] && blink_full[w]));
        one_result: assert (!(here[0] && here[1]));
      end
    end
  end

  // drain result
  logic       drain_addressed;
  logic       drain_reading;
  logic [1:0] drain_bank_addressed;
  logic [1:0] drain_bank_reading;

  always_ff @(posedge clk) begin
    if (flush) begin
      drain_addressed <= 1'b0;
      drain_reading <= 1'b0;
      drain_rsp_valid <= 1'b0;
    end else begin
      drain_addressed <= drain_req_ready;
      drain_reading <= drain_addressed;
      drain_rsp_valid <= drain_reading;
    end
  end

  always_ff @(posedge clk) begin
    drain_bank_addressed <= drain_req_cell[CELL_W-1 -: 2];
    drain_bank_reading <= drain_bank_addressed;
    if (drain_reading) begin
      drain_rsp_link <= link_read[{drain_bank_reading, 5'd0} +: LINK_W];
    end
  end

  // cells pushed onto the free lists
  // The ingress reads the count at clk_400, so it changes only on edges where
  // clk_400 does not rise, in simulation as in the chip.
  logic [CELL_W-1:0] freed_total;
  logic [CELL_W-1:0] freed_next;

  assign freed_next = flush ? '0
                    : freed_total + CELL_W'(push[0]) + CELL_W'(push[1]) + CELL_W'(push[2]) + CELL_W'(push[3]);

  always_ff @(posedge clk) begin
    freed_total <= freed_next;
  end

  always_ff @(posedge clk) begin
    if (publish)
      freed_count <= freed_next;
  end

  // checks
  always @(posedge clk) begin
    if (checks_armed && !flush) begin
      batch_phase: assert (!(slot_a && slot_b));
      batch_backlog: assert (!(batch_waited && batch_valid && !batch_pop));
      abort_on_last: assert (!(slot_a && write_valid && batch_q[BATCH_WR_ABORT] && !batch_q[BATCH_WR_LAST]));
      alloc_overflow: assert (!(alloc_push && alloc_full));
    end
  end

endmodule
