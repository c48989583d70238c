// Egress engine of one wavelength. A fetch side pops queue words, requests
// head cells that were not prefetched and each frame's second cell, named in
// the queue word, then follows the body cells' links, issuing the next body
// request as soon as a link is known and a place is free in bcell_fifo. A
// send side serializes the head cell and then the body cells straight from
// their FIFOs, four 64-bit beats a cell, into a skid buffer and the port
// register. The next frame's word is popped as soon as the current frame's
// chain has started, and its head comes through a request FIFO of its own.
module dtm_egress
  import dtm_pkg::*;
#(
  parameter int SKID_DEPTH = 2
) (
  input  logic                 clk,
  input  logic                 close,
  input  logic                 flush,
  input  logic                 own_reset,
  input  logic                 all_reset,
  input  logic                 q_valid,
  input  logic [QWORD_W-1:0]   q_data,
  output logic                 q_pop,
  output logic                 req_push,
  output logic [REQ_W-1:0]     req_data,
  input  logic                 req_full,
  output logic                 head_req_push,
  output logic [HEAD_REQ_W-1:0] head_req_data,
  input  logic                 head_req_full,
  input  logic                 hcell_valid,
  input  logic [CELL_BITS-1:0] hcell_data,
  output logic                 hcell_pop,
  input  logic                 bcell_valid,
  input  logic [CELL_BITS-1:0] bcell_data,
  output logic                 bcell_pop,
  input  logic                 blink_valid,
  input  logic [LINK_W-1:0]    blink_data,
  output logic                 blink_pop,
  output logic                 head_busy,
  output logic                 prefetch_done,
  output logic                 tvalid,
  input  logic                 tready,
  output logic                 tlast,
  output logic [10:0]          tuser,
  output logic [7:0]           tkeep,
  output logic [63:0]          tdata
);

  localparam int BEAT_W = 1 + 11 + 8 + 64;
  localparam int BEATS_W = 8;
  localparam logic [BEAT_W-1:0] CLOSING_BEAT = {1'b1, 1'b1, 10'd0, 8'h01, 64'd0};

  // queue word
  logic [ONU_W-1:0]   q_onu;
  logic [LEN_W-1:0]   q_len;
  logic [CELL_W-1:0]  q_head;
  logic [CELL_W-1:0]  q_second;
  logic               q_prefetched;
  logic [CELLS_W-1:0] q_cells;
  logic [BEATS_W-1:0] q_beats;

  assign q_onu = q_data[DESC_ONU +: ONU_W];
  assign q_len = q_data[DESC_LEN +: LEN_W];
  assign q_head = q_data[DESC_HEAD +: CELL_W];
  assign q_second = q_data[QWORD_SECOND +: CELL_W];
  assign q_prefetched = q_data[QWORD_PREFETCHED];
  assign q_cells = q_len[LEN_W-1:5] + CELLS_W'(q_len[4:0] != 5'd0);
  assign q_beats = q_len[LEN_W-1:3] + BEATS_W'(q_len[2:0] != 3'd0);

  /* verilator lint_off UNUSEDSIGNAL */
  logic [QWORD_W-1:QWORD_SECOND+CELL_W] q_spare;
  /* verilator lint_on UNUSEDSIGNAL */

  assign q_spare = q_data[QWORD_W-1:QWORD_SECOND+CELL_W];

  // frames between queue pop and last beat: the current one is being sent,
  // the next one has its head fetched
  logic               current_valid;
  logic [ONU_W-1:0]   current_onu;
  logic [BEATS_W-1:0] current_beats;
  logic [2:0]         current_tail;
  logic               current_abort;
  logic               current_abort_known;
  logic               next_valid;
  logic [ONU_W-1:0]   next_onu;
  logic [BEATS_W-1:0] next_beats;
  logic [2:0]         next_tail;
  logic               next_abort;
  logic               next_abort_known;

  // head fetch
  // head_words holds the prefetch flag of each popped word whose head cell has
  // not yet left hcell_fifo, oldest first: the current frame's and the next's.
  logic [1:0] head_count;
  logic [1:0] head_count_next;
  logic [1:0] head_words;
  logic       head_req;
  logic       start_idle;
  logic       start_busy;

  // link chain
  logic               pending_valid;
  logic               pending_next;
  logic [CELL_W-1:0]  pending_head;
  logic [CELL_W-1:0]  pending_second;
  logic [CELLS_W-1:0] pending_cells;
  logic               chain_busy;
  logic               chain_for_next;
  logic [CELL_W-1:0]  chain_head;
  logic [CELLS_W-1:0] chain_cells;
  logic [CELLS_W-1:0] chain_index;
  logic [1:0]         credit;
  logic               credit_now;
  logic [1:0]         tag_count;
  logic [1:0]         tag_last;
  logic               chain_free;
  logic               start_pending;
  logic               start_direct;
  logic               chain_start;
  logic [CELL_W-1:0]  start_head;
  logic [CELL_W-1:0]  start_second;
  logic [CELLS_W-1:0] start_cells;
  logic               chain_next;
  logic               body_req;
  logic               body_last;
  logic               link_last;
  logic               last_link_pop;
  logic [REQ_W-1:0]   start_word;
  logic [REQ_W-1:0]   next_word;

  // send side
  logic [BEATS_W-1:0] beat_count;
  logic               in_head;
  logic               first_ready;
  logic [1:0]         beat_index;
  logic               last_beat;
  logic               cell_end;
  logic               data_ready;
  logic               abort_known;
  logic               abort_value;
  logic               emit;
  logic               frame_done;
  logic [255:0]       cell_word;
  logic [63:0]        beat_data;
  logic [7:0]         beat_keep;
  logic [BEAT_W-1:0]  beat;

  // port
  logic              skid_ready;
  logic              skid_empty;
  logic [3:0]        skid_held;
  logic              skid_valid;
  logic [BEAT_W-1:0] skid_data;
  logic [BEAT_W-1:0] port_beat;
  logic              port_valid;
  logic              open_frame;
  logic              resync;
  logic              resync_done;
  logic              close_push;

  // body requests: a new chain from the queue word, or the next cell from a
  // body link; the link of a frame's last cell only carries the abort flag
  // A place that bcell_pop frees in this cycle is promised at once, which
  // sends a request waiting for it one cycle sooner.
  assign credit_now = credit != 2'd0 || bcell_pop;
  assign link_last = tag_last[0];
  assign last_link_pop = blink_valid && tag_count != 2'd0 && link_last;
  assign chain_next = blink_valid && tag_count != 2'd0 && !link_last && credit_now && !req_full;
  assign chain_free = !chain_busy && credit_now && !req_full;

  // The queue word names the frame's second cell, so a chain starts with its
  // first body request without the head cell's link. A prefetched word starts
  // it in the cycle of its pop, and a word whose head is requested at its pop
  // starts it from the pending registers in a later cycle.
  assign start_pending = chain_free && pending_valid;
  assign start_direct = chain_free && !pending_valid && q_pop && q_prefetched;
  assign chain_start = start_pending || start_direct;
  assign start_head = start_direct ? q_head : pending_head;
  assign start_second = start_direct ? q_second : pending_second;
  assign start_cells = start_direct ? q_cells : pending_cells;
  assign body_req = chain_start || chain_next;
  assign body_last = chain_start ? start_cells == 6'd2 : chain_index == chain_cells - 6'd1;

  assign blink_pop = last_link_pop || chain_next;

  // The next queue word is taken once the current frame's chain has started,
  // and its head request waits in a FIFO of its own until the current head
  // has left.
  assign head_count_next = head_count + 2'(q_pop) - 2'(hcell_pop);
  assign start_idle = !current_valid && q_valid && (q_prefetched || !head_req_full);
  assign start_busy = current_valid && !next_valid && !pending_valid && q_valid && (q_prefetched || !head_req_full);
  assign q_pop = start_idle || start_busy;
  assign head_req = q_pop && !q_prefetched;

  assign head_req_push = head_req;
  assign req_push = body_req;

  // request words
  // A cell of a frame is due at the frame's beat 4n, and the next frame's
  // beats follow the beats left in the current one. Each request carries the
  // beats until its cell is due at the port, counting the beats that already
  // wait in the skid buffer and port register, and the payload serves the
  // requests nearest their due beat first.
  function automatic logic [DUE_W-1:0] due_code(logic [9:0] beats);
    return (beats > 10'((1 << DUE_W) - 1)) ? '1 : beats[DUE_W-1:0];
  endfunction

  logic [9:0] beats_left;
  logic [9:0] beats_sent;
  logic [9:0] next_beat;
  logic [9:0] start_due;
  logic [9:0] next_due;
  logic       start_for_next;
  logic [9:0] head_due;

  assign beats_left = current_valid ? 10'(current_beats - beat_count) : 10'd0;
  assign beats_sent = 10'(beat_count);
  assign next_beat = {2'd0, chain_index, 2'd0};
  assign start_for_next = start_direct ? current_valid && !frame_done : pending_next;
  assign start_due = start_for_next ? beats_left + 10'd4 : (beats_sent < 10'd4) ? 10'd4 - beats_sent : 10'd0;
  assign next_due = chain_for_next ? beats_left + next_beat : (beats_sent < next_beat) ? next_beat - beats_sent : 10'd0;

  // A head can be asked for only once the head before it has left its FIFO,
  // which after a frame of 8 or 9 beats leaves two or three clk_400 cycles
  // to grant it, while body reads are asked for up to two cells ahead. We
  // rank a head three beats nearer its due beat than it is.
  assign head_due = (beats_left + 10'(skid_held) > 10'd3) ? beats_left + 10'(skid_held) - 10'd3 : 10'd0;

  assign start_word = {due_code(start_due + 10'(skid_held)), 6'd1, start_head, start_second};
  assign next_word = {due_code(next_due + 10'(skid_held)), chain_index, chain_head, blink_data[LINK_NEXT +: CELL_W]};
  assign req_data = chain_start ? start_word : next_word;
  assign head_req_data = {due_code(head_due), q_head};

  // head progress toward the scheduler
  logic [1:0] head_words_next;

  always_comb begin
    head_words_next = head_words;
    if (hcell_pop)
      head_words_next = {1'b0, head_words[1]};
    if (q_pop && head_count - 2'(hcell_pop) == 2'd0)
      head_words_next[0] = q_prefetched;
    else if (q_pop)
      head_words_next[1] = q_prefetched;
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      head_count <= 2'd0;
      head_words <= 2'b00;
    end else begin
      head_count <= head_count_next;
      head_words <= head_words_next;
    end
  end

  always_ff @(posedge clk) begin
    if (flush)
      head_busy <= 1'b0;
    else
      head_busy <= head_count_next != 2'd0 && !head_words_next[0] || head_count_next == 2'd2 && !head_words_next[1];
  end

  always_ff @(posedge clk) begin
    if (flush)
      prefetch_done <= 1'b0;
    else if (hcell_pop && head_words[0])
      prefetch_done <= !prefetch_done;
  end

  // chain registers
  always_ff @(posedge clk) begin
    if (flush)
      pending_valid <= 1'b0;
    else if (q_pop && !start_direct)
      pending_valid <= 1'b1;
    else if (start_pending)
      pending_valid <= 1'b0;
  end

  // the pending chain belongs to the next frame, not the one being sent
  always_ff @(posedge clk) begin
    if (flush)
      pending_next <= 1'b0;
    else if (q_pop)
      pending_next <= current_valid && !frame_done;
    else if (frame_done)
      pending_next <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (q_pop) begin
      pending_head <= q_head;
      pending_second <= q_second;
      pending_cells <= q_cells;
    end
  end

  always_ff @(posedge clk) begin
    if (flush)
      chain_busy <= 1'b0;
    else if (body_req)
      chain_busy <= !body_last;
  end

  // the chain being followed belongs to the next frame
  always_ff @(posedge clk) begin
    if (flush)
      chain_for_next <= 1'b0;
    else if (chain_start)
      chain_for_next <= start_for_next && !frame_done;
    else if (frame_done)
      chain_for_next <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (chain_start) begin
      chain_head <= start_head;
      chain_cells <= start_cells;
      chain_index <= 6'd2;
    end else if (chain_next) begin
      chain_index <= chain_index + 6'd1;
    end
  end

  // places in bcell_fifo not yet promised to a request
  always_ff @(posedge clk) begin
    if (flush)
      credit <= 2'd2;
    else if (body_req && !bcell_pop)
      credit <= credit - 2'd1;
    else if (bcell_pop && !body_req)
      credit <= credit + 2'd1;
  end

  // one tag per body request in flight, set for a frame's last cell
  always_ff @(posedge clk) begin
    if (flush) begin
      tag_count <= 2'd0;
    end else if (body_req && !blink_pop) begin
      tag_count <= tag_count + 2'd1;
    end else if (blink_pop && !body_req) begin
      tag_count <= tag_count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (blink_pop) begin
      tag_last[0] <= (tag_count == 2'd2) ? tag_last[1] : body_last;
      tag_last[1] <= body_last;
    end else if (body_req) begin
      if (tag_count == 2'd0)
        tag_last[0] <= body_last;
      else
        tag_last[1] <= body_last;
    end
  end

  // frame records
  always_ff @(posedge clk) begin
    if (flush) begin
      current_valid <= 1'b0;
      next_valid <= 1'b0;
    end else if (frame_done) begin
      current_valid <= next_valid || q_pop;
      next_valid <= 1'b0;
    end else if (q_pop) begin
      current_valid <= 1'b1;
      next_valid <= current_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_done && next_valid) begin
      current_onu <= next_onu;
      current_beats <= next_beats;
      current_tail <= next_tail;
    end else if (q_pop && (frame_done || !current_valid)) begin
      current_onu <= q_onu;
      current_beats <= q_beats;
      current_tail <= q_len[2:0];
    end
  end

  always_ff @(posedge clk) begin
    if (frame_done && next_valid) begin
      current_abort_known <= next_abort_known || (last_link_pop && current_abort_known);
      current_abort <= next_abort_known ? next_abort : blink_data[LINK_ABORT];
    end else if (q_pop && (frame_done || !current_valid)) begin
      current_abort_known <= 1'b0;
    end else if (last_link_pop && !current_abort_known) begin
      current_abort_known <= 1'b1;
      current_abort <= blink_data[LINK_ABORT];
    end
  end

  always_ff @(posedge clk) begin
    if (q_pop && current_valid && !frame_done) begin
      next_onu <= q_onu;
      next_beats <= q_beats;
      next_tail <= q_len[2:0];
      next_abort_known <= 1'b0;
    end else if (last_link_pop && current_abort_known) begin
      next_abort_known <= 1'b1;
      next_abort <= blink_data[LINK_ABORT];
    end
  end

  // serializer
  // The first beat waits while the frame's chain is still pending. Its first
  // body cell then arrives a cycle before the fifth beat, which leaves room
  // for two lost arbitration rounds in the payload buffer.
  assign in_head = beat_count[BEATS_W-1:2] == '0;
  assign first_ready = beat_count != '0 || !pending_valid || pending_next;
  assign beat_index = beat_count[1:0];
  assign last_beat = beat_count + 8'd1 == current_beats;
  assign cell_end = beat_index == 2'd3 || last_beat;
  assign data_ready = in_head ? hcell_valid || beat_index == 2'd3 : bcell_valid;
  assign abort_known = current_abort_known || last_link_pop;
  assign abort_value = current_abort_known ? current_abort : blink_data[LINK_ABORT];

  assign emit = current_valid && first_ready && data_ready && (!last_beat || abort_known) && skid_ready && !resync;
  assign frame_done = emit && last_beat;
  assign hcell_pop = emit && in_head && beat_index == 2'd2;
  assign bcell_pop = emit && !in_head && cell_end;

  always_ff @(posedge clk) begin
    if (flush || frame_done)
      beat_count <= '0;
    else if (emit)
      beat_count <= beat_count + 8'd1;
  end

  // The head cell leaves its FIFO with its third beat, and its fourth waits
  // here. The next frame's head can then be read a cycle sooner, which frames
  // of 8 and 9 beats need to follow each other without a gap.
  logic [63:0] head_last;

  always_ff @(posedge clk) begin
    if (hcell_pop)
      head_last <= hcell_data[255:192];
  end

  assign cell_word = in_head ? hcell_data : bcell_data;
  assign beat_data = in_head && beat_index == 2'd3 ? head_last : cell_word[64*beat_index +: 64];

  always_comb begin
    if (!last_beat || current_tail == 3'd0)
      beat_keep = 8'hFF;
    else
      beat_keep = (8'h01 << current_tail) - 8'h01;
  end

  assign beat = {last_beat, last_beat && abort_value, current_onu, beat_keep, beat_data};

  // skid buffer and port register
  assign skid_valid = emit || close_push;
  assign skid_data = close_push ? CLOSING_BEAT : beat;

  dtm_skid #(.DEPTH(SKID_DEPTH), .WIDTH(BEAT_W)) u_skid (
    .clk       (clk),
    .flush     (flush),
    .drop      (own_reset),
    .hold      (close || own_reset),
    .in_valid  (skid_valid),
    .in_data   (skid_data),
    .in_ready  (skid_ready),
    .empty     (skid_empty),
    .held      (skid_held),
    .out_valid (port_valid),
    .out_data  (port_beat),
    .out_ready (tready)
  );

  // We gate valid with own_reset rather than wait for the register to clear.
  // tlast goes low with the port register's valid, so it is defined from the
  // first reset on although the beat registers have no reset.
  assign tvalid = port_valid && !own_reset;
  assign tlast = port_valid && port_beat[BEAT_W-1];
  assign {tuser, tkeep, tdata} = port_beat[BEAT_W-2:0];

  // open frame, kept through every reset but the common one
  always_ff @(posedge clk) begin
    if (all_reset)
      open_frame <= 1'b0;
    else if (tvalid && tready)
      open_frame <= !tlast;
  end

  // closing beat after a flush or own reset
  assign resync_done = resync && !own_reset && !port_valid && skid_empty;
  assign close_push = resync_done && open_frame;

  always_ff @(posedge clk) begin
    if (flush || own_reset)
      resync <= 1'b1;
    else if (resync_done)
      resync <= 1'b0;
  end

  // bookkeeping checks
  always @(posedge clk) begin
    if (!flush) begin
      push_while_ahead: assert (!(q_pop && next_valid));
      third_head: assert (!(q_pop && head_count == 2'd2));
      tag_overflow: assert (!(body_req && !blink_pop && tag_count == 2'd2));
    end
  end

endmodule
