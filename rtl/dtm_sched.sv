// Scheduler: one decision per clk_800 cycle on a new descriptor, a hold-ring
// retry or a channel-map sweep step. Each lookup reads the ONU's channel-map entry
// (S1), registers the raw entry (S2), prepares from it everything that does not
// depend on the previous decision (S3), checks budgets and quotas, picks and debits
// in one cycle (S4), and then writes the queue, the hold ring, the drain and the
// entry's write-back (S5).
module dtm_sched
  import dtm_pkg::*;
(
  input  logic                             clk,
  input  logic                             flush,
  input  logic                             own_reset,

  input  logic                             desc_valid,
  input  logic [DESC_W-1:0]                desc_data,
  output logic                             desc_pop,
  input  logic [ORDER_W-1:0]               frames_in,
  output logic                             frames_ahead,

  input  logic                             tick_toggle,

  output logic [NUM_WL-1:0]                q_push,
  output logic [QWORD_W-1:0]               q_data,
  input  logic [NUM_WL-1:0]                q_almost_full,
  input  logic [NUM_WL-1:0]                q_wr_empty,

  output logic                             prefetch_push,
  output logic [PREFETCH_W-1:0]            prefetch_data,
  input  logic                             prefetch_full,
  input  logic [NUM_WL-1:0]                head_busy,
  input  logic [NUM_WL-1:0]                prefetch_done,
  input  logic [NUM_WL-1:0][QUOTA_W-1:0]   read_count,

  output logic                             drop_valid,
  output logic [CELL_W-1:0]                drop_head,
  output logic [CELLS_W-1:0]               drop_cells,
  input  logic                             drop_ready,

  input  logic [BUDGET_W-1:0]              cfg_budget_reload,
  input  logic [QUOTA_W-1:0]               cfg_backlog,
  input  logic [QUOTA_W-1:0]               cfg_hold_quota,
  input  logic [NUM_WL-1:0][QUOTA_W-1:0]   cfg_wl_quota,
  input  logic                             cfg_frame_count_write,
  input  logic [15:0]                      cfg_frame_count_value,

  input  logic                             cm_req_valid,
  input  logic                             cm_req_write,
  input  logic [ONU_W-1:0]                 cm_req_addr,
  input  logic [31:0]                      cm_req_wdata,
  output logic                             cm_req_ready,
  output logic                             cm_rsp_valid,
  output logic [31:0]                      cm_rsp_rdata,

  output logic [15:0]                      frame_count,
  output logic [NUM_WL-1:0][BUDGET_W-1:0]  budget,
  output logic [NUM_WL-1:0][QUOTA_W-1:0]   cells_held,
  output logic [QUOTA_W-1:0]               hold_cells,
  output logic [5:0]                       hold_entries,
  output logic [15:0]                      drop_count,
  output logic [15:0]                      retune_count
);

  localparam int SLOT_W = 5;
  localparam int HOLD_SLOTS = 32;
  localparam int DROP_DEPTH = 4;
  localparam int ROOM_W = QUOTA_W + 1;
  localparam int LIMIT_W = LEN_W + 1;

  // A push shows in our captured q_wr_empty within this many cycles; until
  // then the queue counts as not empty for the prefetch decision.
  localparam int PUSH_HISTORY = 3;

  typedef enum logic [2:0] {
    KIND_NEW,
    KIND_RETRY,
    KIND_SWEEP,
    KIND_READ,
    KIND_WRITE,
    KIND_WRITEBACK
  } kind_t;

  // channel-map entry fields
  localparam int ENTRY_COUNT = 12;
  localparam int ENTRY_STATE = 14;
  localparam int ENTRY_TIMER = 16;
  localparam logic [1:0] STATE_STABLE = 2'b00;
  localparam logic [1:0] STATE_RETUNE = 2'b01;

  // clk_200 and clk_400 signals, one capture register each
  logic                             tick_capture;
  logic                             tick_seen;
  logic                             tick;
  logic [NUM_WL-1:0]                busy_capture;
  logic [NUM_WL-1:0]                done_capture;
  logic [NUM_WL-1:0]                done_seen;
  logic [NUM_WL-1:0][QUOTA_W-1:0]   read_capture;
  logic [NUM_WL-1:0][QUOTA_W-1:0]   read_seen;
  logic [NUM_WL-1:0][1:0]           read_delta;

  always_ff @(posedge clk) begin
    tick_capture <= tick_toggle;
    busy_capture <= head_busy;
    done_capture <= prefetch_done;
    read_capture <= read_count;
  end

  always_ff @(posedge clk) begin
    tick_seen <= tick_capture;
    done_seen <= done_capture;
    read_seen <= read_capture;
  end

  assign tick = tick_capture ^ tick_seen;

  // The payload grants at most two reads per clk_400 cycle, so a running count
  // moves by at most two between captures and its two low bits give the step.
  // During a flush the counts may restart, and we only follow them.
  for (genvar w = 0; w < NUM_WL; w++) begin : g_read_delta
    assign read_delta[w] = flush ? 2'd0 : read_capture[w][1:0] - read_seen[w][1:0];
  end

  // Queue flags, registered so that no decision waits on the queue columns.
  // A dispatch shows in almost_full three cycles after its decision, so up to
  // three more dispatches can follow it; raised at 60, the queue never fills.
  logic [NUM_WL-1:0] full_seen;
  logic [NUM_WL-1:0] empty_seen;

  always_ff @(posedge clk) begin
    full_seen <= q_almost_full;
    empty_seen <= q_wr_empty;
  end

  // pipeline registers
  logic                             s1_valid;
  kind_t                            s1_kind;
  logic                             s1_access;
  logic                             s1_write;
  logic [ONU_W-1:0]                 s1_onu;
  logic [LEN_W-1:0]                 s1_len;
  logic [CELL_W-1:0]                s1_head;
  logic [CELL_W-1:0]                s1_second;
  logic [SLOT_W-1:0]                s1_slot;
  logic [31:0]                      s1_wdata;

  logic                             s2_valid;
  kind_t                            s2_kind;
  logic [ONU_W-1:0]                 s2_onu;
  logic [LEN_W-1:0]                 s2_len;
  logic [CELL_W-1:0]                s2_head;
  logic [CELL_W-1:0]                s2_second;
  logic [SLOT_W-1:0]                s2_slot;
  logic [CELLS_W-1:0]               s2_cells;
  logic [LIMIT_W-1:0]               s2_len_limit;

  logic                             s3_valid;
  kind_t                            s3_kind;
  logic [ONU_W-1:0]                 s3_onu;
  logic [LEN_W-1:0]                 s3_len;
  logic [CELL_W-1:0]                s3_head;
  logic [CELL_W-1:0]                s3_second;
  logic [SLOT_W-1:0]                s3_slot;
  logic [CELLS_W-1:0]               s3_cells;
  logic [LIMIT_W-1:0]               s3_len_limit;
  logic                             s3_cancel;
  logic                             s3_match_s5;
  logic                             s3_bypass_hit;
  logic [31:0]                      s3_bypass;

  logic                             s4_valid;
  kind_t                            s4_kind;
  logic [ONU_W-1:0]                 s4_onu;
  logic [LEN_W-1:0]                 s4_len;
  logic [CELL_W-1:0]                s4_head;
  logic [CELL_W-1:0]                s4_second;
  logic [SLOT_W-1:0]                s4_slot;
  logic [CELLS_W-1:0]               s4_cells;
  logic [LIMIT_W-1:0]               s4_len_limit;
  logic [31:0]                      s4_entry;
  logic [NUM_WL-1:0]                s4_set;
  logic                             s4_stable;
  logic                             s4_passed;
  logic                             s4_single;
  logic                             s4_cancel;
  logic                             s4_ring_block;
  logic                             s4_same_prev;
  logic                             s4_new_behind;
  logic [NUM_WL-1:0][ROOM_W-1:0]    s4_quota_room;
  logic [ROOM_W-1:0]                s4_hold_room;

  logic                             s5_valid;
  kind_t                            s5_kind;
  logic [ONU_W-1:0]                 s5_onu;
  logic [LEN_W-1:0]                 s5_len;
  logic [CELL_W-1:0]                s5_head;
  logic [CELL_W-1:0]                s5_second;
  logic [SLOT_W-1:0]                s5_slot;
  logic [NUM_WL-1:0]                s5_pick;
  logic                             s5_insert;
  logic                             s5_retry_done;
  logic                             s5_retry_success;
  logic                             s5_writeback;
  logic                             s5_mark;
  logic [31:0]                      s5_entry;

  // A configuration write in the access stage cancels the write-back of every
  // older lookup of its entry, which would otherwise restore the old fields.
  logic config_write;
  logic cancel_s2;
  logic cancel_s3;
  logic cancel_s4;
  logic cancel_s5;

  assign config_write = s1_valid & (s1_kind == KIND_WRITE);
  assign cancel_s2 = config_write & (s1_onu == s2_onu);
  assign cancel_s3 = config_write & (s1_onu == s3_onu);
  assign cancel_s4 = config_write & (s1_onu == s4_onu);
  assign cancel_s5 = config_write & (s1_onu == s5_onu);

  // hold ring
  logic                             ring_hit;
  logic                             cand_valid;
  logic [SLOT_W-1:0]                cand_slot;
  logic [ONU_W-1:0]                 cand_onu;
  logic [LEN_W-1:0]                 cand_len;
  logic [CELL_W-1:0]                cand_head;
  logic [CELL_W-1:0]                cand_second;
  logic                             launch;

  dtm_hold_ring u_hold_ring (
    .clk           (clk),
    .flush         (flush),
    .lookup_onu    (s3_onu),
    .lookup_hit    (ring_hit),
    .cand_valid    (cand_valid),
    .cand_slot     (cand_slot),
    .cand_onu      (cand_onu),
    .cand_len      (cand_len),
    .cand_head     (cand_head),
    .cand_second   (cand_second),
    .launch        (launch),
    .insert        (s5_insert & ~flush),
    .insert_onu    (s5_onu),
    .insert_len    (s5_len),
    .insert_head   (s5_head),
    .insert_second (s5_second),
    .retry_done    (s5_retry_done & ~flush),
    .retry_success (s5_retry_success),
    .retry_slot    (s5_slot)
  );

  // drop queue toward the drain
  logic [DROP_DEPTH-1:0][CELL_W+CELLS_W-1:0] drop_slots;
  logic [1:0]                                drop_write_pointer;
  logic [1:0]                                drop_read_pointer;
  logic [2:0]                                drop_used;
  logic                                      drop_push;
  logic                                      drop_pop;
  logic [2:0]                                drop_claimed;
  logic                                      drop_room;
  logic                                      desc_ready;

  // S0: source select. A pending write-back goes first, then a configuration
  // access, a new descriptor, and in idle slots a retry or a sweep step in turn.
  // Because a write-back takes the slot right after its decision, a lookup can
  // miss only the write-backs of the three decisions just before it, which S2,
  // S3 and S4 forward.
  logic              writeback_take;
  logic              config_take;
  logic              new_take;
  logic              idle;
  logic              retry_take;
  logic              sweep_take;
  logic              sweep_turn;
  logic [ONU_W-1:0]  sweep_onu;

  // A new descriptor may end in a drop four cycles later, so we take one only
  // while the drop queue has a place for it and for every new one ahead of it.
  // The claims and the used places never add up to more than DROP_DEPTH, so
  // three bits hold the sum. A fifth new descriptor back to back waits a cycle.
  assign drop_claimed = drop_used
                      + 3'(s1_valid & (s1_kind == KIND_NEW))
                      + 3'(s2_valid & (s2_kind == KIND_NEW))
                      + 3'(s3_valid & (s3_kind == KIND_NEW))
                      + 3'(s4_valid & (s4_kind == KIND_NEW));
  assign drop_room = drop_claimed < 3'(DROP_DEPTH);

  // Configuration accesses go on during a flush, so that the channel-map
  // writes taken before a reset are carried out while the datapath is empty.
  assign writeback_take = ~flush & s5_writeback;
  assign cm_req_ready = ~writeback_take;
  assign config_take = cm_req_ready & cm_req_valid;
  assign desc_ready = desc_valid & drop_room;
  assign new_take = ~flush & cm_req_ready & ~cm_req_valid & desc_ready;
  assign idle = ~flush & cm_req_ready & ~cm_req_valid & ~desc_ready;
  assign retry_take = idle & cand_valid & ~sweep_turn;
  assign sweep_take = idle & ~retry_take;

  assign desc_pop = new_take;
  assign launch = retry_take;

  always_ff @(posedge clk) begin
    if (flush) begin
      sweep_turn <= 1'b0;
      sweep_onu <= '0;
    end else begin
      if (idle) begin
        sweep_turn <= retry_take;
      end
      if (sweep_take) begin
        sweep_onu <= sweep_onu + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      s1_valid <= config_take;
      s1_access <= config_take;
    end else begin
      s1_valid <= writeback_take | config_take | new_take | idle;
      s1_access <= ~(writeback_take & cancel_s5) & (writeback_take | config_take | new_take | idle);
    end
  end

  always_ff @(posedge clk) begin
    s1_write <= writeback_take | (config_take & cm_req_write);
    if (writeback_take) begin
      s1_kind <= KIND_WRITEBACK;
      s1_onu <= s5_onu;
      s1_wdata <= s5_entry;
    end else if (config_take) begin
      if (cm_req_write) begin
        s1_kind <= KIND_WRITE;
      end else begin
        s1_kind <= KIND_READ;
      end
      s1_onu <= cm_req_addr;
      s1_wdata <= cm_req_wdata;
    end else if (new_take) begin
      s1_kind <= KIND_NEW;
      s1_onu <= desc_data[DESC_ONU +: ONU_W];
      s1_len <= desc_data[DESC_LEN +: LEN_W];
      s1_head <= desc_data[DESC_HEAD +: CELL_W];
      s1_second <= desc_data[DESC_SECOND +: CELL_W];
    end else if (retry_take) begin
      s1_kind <= KIND_RETRY;
      s1_onu <= cand_onu;
      s1_len <= cand_len;
      s1_head <= cand_head;
      s1_second <= cand_second;
      s1_slot <= cand_slot;
    end else begin
      s1_kind <= KIND_SWEEP;
      s1_onu <= sweep_onu;
    end
  end

  // S1: channel-map access
  logic [31:0] map_data;

  dtm_chmap u_chmap (
    .clk          (clk),
    .access_valid (s1_access),
    .access_write (s1_write),
    .access_onu   (s1_onu),
    .access_wdata (s1_wdata),
    .rd_data      (map_data)
  );

  // frames that have read the channel map, against the frames admitted
  // A configuration write waits while an admitted frame has not read the map.
  // The ingress takes no frame behind a write that is not done, so every such
  // frame is ahead of the write in the stream. The flush discards the
  // descriptors, so we count them as read.
  logic [ORDER_W-1:0] frames_in_seen;
  logic [ORDER_W-1:0] frames_looked;

  always_ff @(posedge clk) begin
    frames_in_seen <= frames_in;
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      frames_looked <= frames_in_seen;
    end else if (s1_valid && s1_kind == KIND_NEW) begin
      frames_looked <= frames_looked + 1'b1;
    end
  end

  assign frames_ahead = frames_looked != frames_in_seen;

  logic               s1_read;
  logic [CELLS_W-1:0] s1_cells;

  assign s1_read = s1_valid & ((s1_kind == KIND_NEW) | (s1_kind == KIND_RETRY)
                             | (s1_kind == KIND_SWEEP) | (s1_kind == KIND_READ));
  assign s1_cells = CELLS_W'((s1_len + LEN_W'(31)) >> 5);

  always_ff @(posedge clk) begin
    if (flush) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_read;
    end
  end

  always_ff @(posedge clk) begin
    s2_kind <= s1_kind;
    s2_onu <= s1_onu;
    s2_len <= s1_len;
    s2_head <= s1_head;
    s2_second <= s1_second;
    s2_slot <= s1_slot;
    s2_cells <= s1_cells;
    s2_len_limit <= {1'b0, s1_len} + LIMIT_W'(MAX_FRAME_BYTES);
  end

  // S2: map read. The macro drives only the map's entry register. We catch here
  // the two write-backs that reach the macro just after our read: the one in S1
  // now and the one that S0 takes now.
  logic bypass_now;
  logic bypass_next;

  assign bypass_now = s1_valid & s1_access & (s1_kind == KIND_WRITEBACK) & (s1_onu == s2_onu);
  assign bypass_next = writeback_take & ~cancel_s5 & (s5_onu == s2_onu);

  always_ff @(posedge clk) begin
    if (flush) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_kind <= s2_kind;
    s3_onu <= s2_onu;
    s3_len <= s2_len;
    s3_head <= s2_head;
    s3_second <= s2_second;
    s3_slot <= s2_slot;
    s3_cells <= s2_cells;
    s3_len_limit <= s2_len_limit;
    s3_cancel <= cancel_s2;
    s3_match_s5 <= s2_onu == s4_onu;
    s3_bypass_hit <= bypass_next | bypass_now;
    s3_bypass <= bypass_next ? s5_entry : s1_wdata;
  end

  // S3: entry, with the write-backs that our read missed. The decision now in
  // S5 was in S4 a cycle ago, and the older ones are in the bypass.
  logic [31:0]             entry;
  logic [15:0]             timer_left;
  logic                    timer_passed;
  logic                    tuning;
  logic                    lookup;
  logic                    decision;
  logic [NUM_WL-1:0]       member;
  logic [1:0]              extra_count;

  always_comb begin
    if (s3_match_s5 && s5_writeback) begin
      entry = s5_entry;
    end else if (s3_bypass_hit) begin
      entry = s3_bypass;
    end else begin
      entry = map_data;
    end
  end

  assign timer_left = entry[ENTRY_TIMER +: 16] - frame_count;
  assign timer_passed = timer_left[15] | (timer_left == 16'd0);
  assign tuning = entry[ENTRY_STATE + 1] & ~timer_passed;
  assign lookup = (s3_kind == KIND_NEW) | (s3_kind == KIND_RETRY) | (s3_kind == KIND_SWEEP);
  assign decision = (s3_kind == KIND_NEW) | (s3_kind == KIND_RETRY);
  assign extra_count = entry[ENTRY_COUNT +: 2];

  always_comb begin
    for (int w = 0; w < NUM_WL; w++) begin
      member[w] = (entry[2:0] == 3'(w))
                | ((extra_count >= 2'd1) & (entry[5:3] == 3'(w)))
                | ((extra_count >= 2'd2) & (entry[8:6] == 3'(w)))
                | ((extra_count == 2'd3) & (entry[11:9] == 3'(w)));
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    s4_kind <= s3_kind;
    s4_onu <= s3_onu;
    s4_len <= s3_len;
    s4_head <= s3_head;
    s4_second <= s3_second;
    s4_slot <= s3_slot;
    s4_cells <= s3_cells;
    s4_len_limit <= s3_len_limit;
    s4_entry <= entry;
    s4_set <= member & {NUM_WL{s3_valid & decision & ~tuning}};
    s4_stable <= (entry[ENTRY_STATE +: 2] == STATE_STABLE) | (entry[ENTRY_STATE + 1] & timer_passed);
    s4_passed <= lookup & entry[ENTRY_STATE + 1] & timer_passed;
    s4_single <= extra_count == 2'd0;
    s4_cancel <= s3_cancel | cancel_s3;
    s4_ring_block <= (s3_kind == KIND_NEW) & (ring_hit | ((s3_onu == s5_onu) & s5_insert));
    s4_same_prev <= s3_onu == s4_onu;
    s4_new_behind <= (s3_kind == KIND_NEW) & (s3_onu == s4_onu);
    for (int w = 0; w < NUM_WL; w++) begin
      s4_quota_room[w] <= {1'b0, cfg_wl_quota[w]} - ROOM_W'(s3_cells);
    end
    s4_hold_room <= {1'b0, cfg_hold_quota} - ROOM_W'(s3_cells);
  end

  // S4: decision
  logic [NUM_WL-1:0]       budget_big;
  logic [NUM_WL-1:0]       budget_fits;
  logic [NUM_WL-1:0]       quota_fits;
  logic [NUM_WL-1:0]       backlog_over;
  logic                    in_ring;
  logic [NUM_WL-1:0]       eligible;
  logic [NUM_WL-1:0]       pick_after;
  logic [2*NUM_WL-1:0]     search;
  logic [2*NUM_WL-1:0]     search_prefix;
  logic [2*NUM_WL-1:0]     search_first;
  logic [NUM_WL-1:0]       pick;
  logic [NUM_WL-1:0]       pick_upto;
  logic                    dispatch;

  // An earlier new descriptor of the same ONU that went to the ring is inserted
  // only in S5, so it is seen here and not by the ring lookup in S3.
  assign in_ring = s4_ring_block | (s4_new_behind & s5_insert);

  for (genvar w = 0; w < NUM_WL; w++) begin : g_fit
    // Below 1,518 the budget has no bits above the length's width.
    assign budget_fits[w] = budget_big[w] | (budget[w][LEN_W-1:0] >= s4_len);
    assign quota_fits[w] = ~s4_quota_room[w][QUOTA_W] & (cells_held[w] <= s4_quota_room[w][QUOTA_W-1:0]);
    assign backlog_over[w] = cells_held[w] > cfg_backlog;
  end

  assign eligible = s4_set & ~full_seen & budget_fits & quota_fits & {NUM_WL{s4_valid & ~in_ring & ~flush}};

  // rotating pick, first eligible after the last pick
  assign search = {eligible, eligible & pick_after};

  always_comb begin
    search_prefix = search;
    for (int k = 0; k < 4; k++) begin
      search_prefix = search_prefix | (search_prefix << (1 << k));
    end
  end

  assign search_first = search & ~(search_prefix << 1);
  assign pick = search_first[2*NUM_WL-1:NUM_WL] | search_first[NUM_WL-1:0];
  assign dispatch = |eligible;

  always_comb begin
    pick_upto = pick;
    for (int k = 0; k < 3; k++) begin
      pick_upto = pick_upto | (pick_upto << (1 << k));
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      pick_after <= ~NUM_WL'(1);
    end else if (dispatch) begin
      pick_after <= pick_upto << 1;
    end
  end

  // outcome
  logic       live;
  logic       new_frame;
  logic       retry;
  logic       hold_over;
  logic       ring_full;
  logic       insert;
  logic       drop;
  logic       cancel;
  logic       forward;
  logic [31:0] current;
  logic       stable;
  logic       mark;
  logic       writeback;
  logic [1:0] next_state;

  assign live = s4_valid & ~flush;
  assign new_frame = live & (s4_kind == KIND_NEW);
  assign retry = live & (s4_kind == KIND_RETRY);
  assign ring_full = hold_entries == 6'(HOLD_SLOTS);
  assign hold_over = s4_hold_room[QUOTA_W] | (hold_cells > s4_hold_room[QUOTA_W-1:0]);
  assign insert = new_frame & ~dispatch & ~ring_full & ~hold_over;
  assign drop = new_frame & ~dispatch & (ring_full | hold_over);

  // A write-back now in S5 was decided on the same entry as ours; we take its
  // value so that a second frame neither undoes nor repeats its retune mark.
  assign cancel = s4_cancel | cancel_s4;
  assign forward = s4_same_prev & s5_writeback;
  assign current = forward ? s5_entry : s4_entry;
  assign stable = forward ? (s5_entry[ENTRY_STATE +: 2] == STATE_STABLE) : s4_stable;
  assign mark = dispatch & s4_single & stable & (|(pick & backlog_over)) & ~cancel;
  assign writeback = live & ~cancel & (mark | (s4_passed & ~forward));
  assign next_state = (s4_kind == KIND_READ) ? current[ENTRY_STATE +: 2]
                    : mark ? STATE_RETUNE : STATE_STABLE;

  always_ff @(posedge clk) begin
    if (flush) begin
      s5_valid <= 1'b0;
      s5_insert <= 1'b0;
      s5_retry_done <= 1'b0;
      s5_writeback <= 1'b0;
      s5_mark <= 1'b0;
      s5_pick <= '0;
    end else begin
      s5_valid <= s4_valid;
      s5_insert <= insert;
      s5_retry_done <= retry;
      s5_writeback <= writeback;
      s5_mark <= mark;
      s5_pick <= pick;
    end
  end

  always_ff @(posedge clk) begin
    s5_kind <= s4_kind;
    s5_onu <= s4_onu;
    s5_len <= s4_len;
    s5_head <= s4_head;
    s5_second <= s4_second;
    s5_slot <= s4_slot;
    s5_retry_success <= dispatch;
    s5_entry <= {current[31:ENTRY_STATE+2], next_state, current[ENTRY_STATE-1:0]};
  end

  // budgets: debit, frame tick, or both in one cycle
  logic [BUDGET_W-1:0]               reload_debit;
  logic                              reload_big;
  logic                              reload_debit_big;
  logic [NUM_WL-1:0][BUDGET_W-1:0]   debit;
  logic [NUM_WL-1:0]                 debit_big;
  logic [NUM_WL-1:0][BUDGET_W-1:0]   budget_keep;
  logic [NUM_WL-1:0][BUDGET_W-1:0]   budget_take;
  logic [NUM_WL-1:0]                 big_keep;
  logic [NUM_WL-1:0]                 big_take;

  assign reload_big = cfg_budget_reload >= BUDGET_W'(MAX_FRAME_BYTES);
  assign reload_debit_big = cfg_budget_reload >= BUDGET_W'(s4_len_limit);
  assign reload_debit = (cfg_budget_reload < BUDGET_W'(s4_len)) ? '0 : cfg_budget_reload - BUDGET_W'(s4_len);

  for (genvar w = 0; w < NUM_WL; w++) begin : g_budget
    assign debit[w] = budget[w] - BUDGET_W'(s4_len);
    assign debit_big[w] = budget[w] >= BUDGET_W'(s4_len_limit);
    assign budget_keep[w] = tick ? cfg_budget_reload : budget[w];
    assign big_keep[w] = tick ? reload_big : budget_big[w];
    assign budget_take[w] = tick ? reload_debit : debit[w];
    assign big_take[w] = tick ? reload_debit_big : debit_big[w];

    always_ff @(posedge clk) begin
      if (own_reset) begin
        budget[w] <= cfg_budget_reload;
        budget_big[w] <= reload_big;
      end else if (pick[w]) begin
        budget[w] <= budget_take[w];
        budget_big[w] <= big_take[w];
      end else begin
        budget[w] <= budget_keep[w];
        budget_big[w] <= big_keep[w];
      end
    end
  end

  // cells held per wavelength: dispatched cells less cells read
  logic [NUM_WL-1:0][QUOTA_W-1:0] held_drained;
  logic [NUM_WL-1:0][QUOTA_W-1:0] held_filled;

  for (genvar w = 0; w < NUM_WL; w++) begin : g_held
    assign held_drained[w] = cells_held[w] - QUOTA_W'(read_delta[w]);
    assign held_filled[w] = cells_held[w] + QUOTA_W'(s4_cells) - QUOTA_W'(read_delta[w]);

    always_ff @(posedge clk) begin
      if (flush) begin
        cells_held[w] <= '0;
      end else if (pick[w]) begin
        cells_held[w] <= held_filled[w];
      end else begin
        cells_held[w] <= held_drained[w];
      end
    end
  end

  // hold ring occupancy, counted at the decision
  always_ff @(posedge clk) begin
    if (flush) begin
      hold_entries <= '0;
      hold_cells <= '0;
    end else if (insert) begin
      hold_entries <= hold_entries + 1'b1;
      hold_cells <= hold_cells + QUOTA_W'(s4_cells);
    end else if (retry && dispatch) begin
      hold_entries <= hold_entries - 1'b1;
      hold_cells <= hold_cells - QUOTA_W'(s4_cells);
    end
  end

  // frame count
  always_ff @(posedge clk) begin
    if (own_reset) begin
      frame_count <= '0;
    end else if (cfg_frame_count_write) begin
      frame_count <= cfg_frame_count_value;
    end else if (tick) begin
      frame_count <= frame_count + 1'b1;
    end
  end

  // drop queue
  assign drop_push = drop;
  assign drop_pop = drop_valid & drop_ready;
  assign drop_valid = ~flush & (drop_used != 3'd0);
  assign {drop_head, drop_cells} = drop_slots[drop_read_pointer];

  always_ff @(posedge clk) begin
    if (drop_push) begin
      drop_slots[drop_write_pointer] <= {s4_head, s4_cells};
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      drop_write_pointer <= '0;
      drop_read_pointer <= '0;
      drop_used <= '0;
    end else begin
      drop_write_pointer <= drop_write_pointer + 2'(drop_push);
      drop_read_pointer <= drop_read_pointer + 2'(drop_pop);
      drop_used <= drop_used + 3'(drop_push) - 3'(drop_pop);
    end
  end

  // S5: queue write and head-cell prefetch
  logic [NUM_WL-1:0]                   pushed;
  logic [PUSH_HISTORY-1:0][NUM_WL-1:0] push_history;
  logic [NUM_WL-1:0]                   recent;
  logic [NUM_WL-1:0]                   outstanding;
  logic [NUM_WL-1:0]                   prefetch_free;
  logic [2:0]                          s5_wl;

  assign pushed = s5_pick & {NUM_WL{~flush}};
  assign q_push = pushed;

  always_comb begin
    recent = '0;
    for (int d = 0; d < PUSH_HISTORY; d++) begin
      recent = recent | push_history[d];
    end
  end

  always_comb begin
    s5_wl = '0;
    for (int w = 0; w < NUM_WL; w++) begin
      s5_wl = s5_wl | (s5_pick[w] ? 3'(w) : 3'd0);
    end
  end

  assign prefetch_free = empty_seen & ~recent & ~outstanding & ~busy_capture;
  assign prefetch_push = (|(pushed & prefetch_free)) & ~prefetch_full;
  assign prefetch_data = {s5_wl, s5_head};
  assign q_data = {{(QWORD_W - QWORD_SECOND - CELL_W){1'b0}}, s5_second, prefetch_push, s5_head, s5_len, s5_onu};

  always_ff @(posedge clk) begin
    if (flush) begin
      push_history <= '0;
      outstanding <= '0;
    end else begin
      push_history <= {push_history[PUSH_HISTORY-2:0], pushed};
      outstanding <= (s5_pick & {NUM_WL{prefetch_push}}) | (outstanding & ~(done_capture ^ done_seen));
    end
  end

  // configuration read data
  assign cm_rsp_valid = s5_valid & ~flush & (s5_kind == KIND_READ);
  assign cm_rsp_rdata = s5_entry;

  // event counts
  logic retune;

  assign retune = s5_mark & ~cancel_s5 & ~flush;

  always_ff @(posedge clk) begin
    if (own_reset) begin
      drop_count <= '0;
      retune_count <= '0;
    end else begin
      drop_count <= drop_count + 16'(drop);
      retune_count <= retune_count + 16'(retune);
    end
  end

  // checks
  for (genvar w = 0; w < NUM_WL; w++) begin : g_check
    always @(posedge clk) begin
      if (!own_reset) begin
        big_flag: assert (budget_big[w] == (budget[w] >= BUDGET_W'(MAX_FRAME_BYTES)));
        debit_within_budget: assert (!(pick[w] && budget[w] < BUDGET_W'(s4_len)));
      end
      if (!flush) begin
        read_step: assert (read_capture[w] - read_seen[w] <= QUOTA_W'(2));
        held_underflow: assert (cells_held[w] >= QUOTA_W'(read_delta[w]));
      end
    end
  end

  always @(posedge clk) begin
    if (!flush) begin
      hold_entries_range: assert (hold_entries <= 6'(HOLD_SLOTS));
      hold_cells_empty: assert ((hold_entries == '0) == (hold_cells == '0));
      drop_overflow: assert (!(drop_push && drop_used == 3'(DROP_DEPTH)));
      single_pick: assert ((pick & (pick - 1'b1)) == '0);
    end
  end

endmodule
