// Ingress of the 256-bit stream. Accepted beats pass an input register and a
// two-entry skid buffer, are classified in one stage and written in the next,
// where every data beat becomes one cell write. The port takes the first beat of
// a packet only when the frame can be written whole without a stall and every
// configuration write ahead of it is done, and it reserves the frame's cells in
// the next cycle, so in_tready stays high from a frame's first beat to its last.
// A flush discards the frames but keeps the command beats already taken.
module dtm_ingress
  import dtm_pkg::*;
(
  input  logic                 clk,
  input  logic                 close,
  input  logic                 flush,
  input  logic                 all_reset,

  input  logic                 in_tvalid,
  output logic                 in_tready,
  input  logic                 in_tlast,
  input  logic [21:0]          in_tuser,
  input  logic [255:0]         in_tdata,

  input  logic                 alloc_valid,
  input  logic [CELL_W-1:0]    alloc_cell,
  output logic                 alloc_pop,
  input  logic [CELL_W-1:0]    freed_count,

  output logic                 wr_valid,
  output logic [CELL_W-1:0]    wr_cell,
  output logic [CELL_W-1:0]    wr_next,
  output logic                 wr_last,
  output logic                 wr_abort,
  output logic [CELL_BITS-1:0] wr_data,

  output logic                 desc_push,
  output logic [DESC_W-1:0]    desc_data,
  input  logic                 desc_full,
  output logic                 cmd_push,
  output logic [CMD_W-1:0]     cmd_data,
  input  logic                 cmd_full,
  output logic [ORDER_W-1:0]   commands_in,
  output logic [ORDER_W-1:0]   frames_in,
  input  logic [ORDER_W-1:0]   writes_done,

  output logic                 open_valid,
  output logic [CELL_W-1:0]    open_head,
  output logic [CELLS_W-1:0]   open_written,
  output logic [15:0]          abort_count,
  output logic [15:0]          length_error_count
);

  localparam int BEAT_W = 1 + 22 + CELL_BITS;
  localparam int AVAIL_W = 11;
  localparam int MAX_CELLS = (MAX_FRAME_BYTES + 31) / 32;

  // admission states
  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] DATA = 3'd1;
  localparam logic [2:0] PAD = 3'd2;
  localparam logic [2:0] CONFIG = 3'd3;
  localparam logic [2:0] DISCARD = 3'd4;

  // port register
  logic              ready_q;
  logic              ready_next;
  logic              accept;
  logic              first_accept;
  logic              port_valid;
  logic              port_first;
  logic              port_offered;
  logic [BEAT_W-1:0] port_beat;
  logic              port_open;
  logic              port_drop;

  assign in_tready = ready_q & ~close;
  assign accept = in_tvalid & in_tready;
  assign first_accept = accept & ~port_open;

  // The port closes at least two cycles before a flush, so no beat is in the
  // port register while it lasts.
  always_ff @(posedge clk) begin
    if (all_reset) begin
      port_valid <= 1'b0;
      port_first <= 1'b0;
    end else begin
      port_valid <= accept & ~port_drop;
      port_first <= first_accept;
    end
  end

  // The data register loads every cycle, so the tvalid pin drives only a few
  // flops and port_valid tells whether the beat is real. A first beat that
  // waits for in_tready stays on the pins, so the register then shows it too.
  always_ff @(posedge clk) begin
    port_beat <= {in_tlast, in_tuser, in_tdata};
    port_offered <= in_tvalid;
  end

  // The open-frame bit survives every flush, so that after one we can drop the
  // rest of a frame whose start was lost.
  always_ff @(posedge clk) begin
    if (all_reset) begin
      port_open <= 1'b0;
    end else if (accept) begin
      port_open <= ~in_tlast;
    end
  end

  // rest of a packet cut by a flush, dropped at the port
  always_ff @(posedge clk) begin
    if (all_reset) begin
      port_drop <= 1'b0;
    end else if (flush) begin
      port_drop <= port_open;
    end else if (accept && in_tlast) begin
      port_drop <= 1'b0;
    end
  end

  // first beat in the port register
  logic [LEN_W-1:0]   port_length;
  logic [CELLS_W-1:0] port_cells;
  logic               port_config;
  logic               port_length_ok;
  logic               reserve_frame;

  assign port_length = port_beat[CELL_BITS+10 +: LEN_W];
  assign port_cells = CELLS_W'((12'(port_length) + 12'd31) >> 5);
  assign port_config = port_beat[CELL_BITS+21];
  assign port_length_ok = port_length >= LEN_W'(MIN_FRAME_BYTES) && port_length <= LEN_W'(MAX_FRAME_BYTES);
  assign reserve_frame = port_valid & port_first & ~port_config & port_length_ok;

  // skid buffer
  logic [1:0][BEAT_W-1:0] skid;
  logic [1:0][BEAT_W-1:0] skid_next;
  logic [1:0]             skid_count;
  logic [1:0]             skid_count_next;
  logic                   skid_room;
  logic                   head_valid;
  logic [BEAT_W-1:0]      head_beat;
  logic                   head_pop;
  logic                   class_take;
  logic                   class_valid;
  logic                   class_valid_next;
  logic                   cut;

  // A flush keeps the beats that were taken before the ports closed. When a
  // packet was still open at the port, its youngest kept beat becomes its last.
  assign cut = flush & port_open;

  assign head_valid = (skid_count != 2'd0) | port_valid;
  assign head_beat = (skid_count != 2'd0) ? skid[0] : port_beat;
  assign head_pop = head_valid & (~class_valid | class_take);

  always_comb begin
    skid_next = skid;
    skid_count_next = skid_count;
    if (head_pop && skid_count != 2'd0) begin
      skid_next[0] = skid[1];
      skid_count_next = skid_count - 2'd1;
    end
    if (port_valid && !(head_pop && skid_count == 2'd0)) begin
      skid_next[skid_count_next[0]] = port_beat;
      skid_count_next = skid_count_next + 2'd1;
    end
    if (cut && skid_count_next == 2'd1) begin
      skid_next[0][BEAT_W-1] = 1'b1;
    end
    if (cut && skid_count_next == 2'd2) begin
      skid_next[1][BEAT_W-1] = 1'b1;
    end
  end

  // room for a beat accepted next cycle even if nothing moves on
  assign skid_room = ({1'b0, skid_count_next} + {2'b00, accept}) <= 3'd1;

  always_ff @(posedge clk) begin
    skid <= skid_next;
    if (all_reset) begin
      skid_count <= 2'd0;
    end else begin
      skid_count <= skid_count_next;
    end
  end

  // classify
  logic                 class_last;
  logic                 class_config;
  logic                 class_length_ok;
  logic [CELLS_W-1:0]   class_cells;
  logic [LEN_W-1:0]     class_length;
  logic [ONU_W-1:0]     class_onu;
  logic [CELL_BITS-1:0] class_data;
  logic [LEN_W-1:0]     head_length;
  logic [CELLS_W-1:0]   head_cells;

  assign head_length = head_beat[CELL_BITS+10 +: LEN_W];
  assign head_cells = CELLS_W'((12'(head_length) + 12'd31) >> 5);

  assign class_valid_next = head_pop | class_valid & ~class_take;

  always_ff @(posedge clk) begin
    if (all_reset) begin
      class_valid <= 1'b0;
    end else begin
      class_valid <= class_valid_next;
    end
  end

  // beats kept through a flush, the oldest in the pipeline
  logic [1:0] stale_beats;
  logic       class_stale;

  assign class_stale = stale_beats != 2'd0;

  always_ff @(posedge clk) begin
    if (all_reset) begin
      stale_beats <= 2'd0;
    end else if (flush) begin
      stale_beats <= skid_count_next + 2'(class_valid_next);
    end else if (class_take && class_stale) begin
      stale_beats <= stale_beats - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (cut && skid_count_next == 2'd0) begin
      class_last <= 1'b1;
    end else if (head_pop) begin
      class_last <= head_beat[BEAT_W-1];
    end
  end

  always_ff @(posedge clk) begin
    if (head_pop) begin
      class_config <= head_beat[CELL_BITS+21];
      class_length_ok <= head_length >= LEN_W'(MIN_FRAME_BYTES) && head_length <= LEN_W'(MAX_FRAME_BYTES);
      class_cells <= head_cells;
      class_length <= head_length;
      class_onu <= head_beat[CELL_BITS +: ONU_W];
      class_data <= head_beat[CELL_BITS-1:0];
    end
  end

  // cell write and commands
  logic [2:0]         state;
  logic [2:0]         state_next;
  logic [CELLS_W-1:0] remaining;
  logic               held_valid;
  logic [CELL_W-1:0]  held_cell;
  logic               can_write;
  logic               first_beat;
  logic               admit;
  logic               body_write;
  logic               pad_write;
  logic               cell_write;
  logic               command;
  logic               skip;
  logic               take_held;
  logic               last_cell;
  logic               early_end;
  logic               late_end;

  // A frame kept through a flush is skipped like a packet of bad length.
  assign can_write = held_valid & alloc_valid & ~flush;
  assign first_beat = state == IDLE;
  assign admit = first_beat & class_valid & ~class_config & class_length_ok & ~class_stale & can_write;
  assign body_write = (state == DATA) & class_valid & can_write;
  assign pad_write = (state == PAD) & can_write;
  assign cell_write = admit | body_write | pad_write;
  assign command = class_valid & ~cmd_full & ((state == CONFIG) | first_beat & class_config);
  assign skip = class_valid & ((state == DISCARD)
              | first_beat & ~class_config & (~class_length_ok | class_stale));
  assign class_take = admit | body_write | command | skip;
  assign take_held = ~held_valid & alloc_valid;
  assign alloc_pop = cell_write | take_held;

  assign last_cell = ~first_beat & (remaining == CELLS_W'(1));
  assign early_end = (admit | body_write & ~last_cell) & class_last;
  assign late_end = body_write & last_cell & ~class_last;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (admit) begin
          state_next = class_last ? PAD : DATA;
        end else if (command) begin
          state_next = class_last ? IDLE : CONFIG;
        end else if (skip) begin
          state_next = class_last ? IDLE : DISCARD;
        end
      end
      DATA: begin
        if (body_write && last_cell) begin
          state_next = class_last ? IDLE : DISCARD;
        end else if (body_write && class_last) begin
          state_next = PAD;
        end
      end
      PAD: begin
        if (pad_write && last_cell) begin
          state_next = IDLE;
        end
      end
      CONFIG: begin
        if (command && class_last) begin
          state_next = IDLE;
        end
      end
      default: begin
        if (skip && class_last) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  // In a flush the frame being written is discarded to its last kept beat,
  // and a packet cut with no beat left is over.
  logic [2:0] state_flush;

  always_comb begin
    state_flush = state_next;
    if (state_next == DATA) begin
      state_flush = DISCARD;
    end else if (state_next == PAD) begin
      state_flush = IDLE;
    end
    if (cut && skid_count_next == 2'd0 && !class_valid_next) begin
      state_flush = IDLE;
    end
  end

  always_ff @(posedge clk) begin
    if (all_reset) begin
      state <= IDLE;
    end else if (flush) begin
      state <= state_flush;
    end else begin
      state <= state_next;
    end
  end

  always_ff @(posedge clk) begin
    if (admit) begin
      remaining <= class_cells - CELLS_W'(1);
    end else if (cell_write) begin
      remaining <= remaining - CELLS_W'(1);
    end
  end

  // held cell, the head of the next frame or the next cell of this one
  always_ff @(posedge clk) begin
    if (flush) begin
      held_valid <= 1'b0;
    end else if (take_held) begin
      held_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_pop) begin
      held_cell <= alloc_cell;
    end
  end

  // Free cells not yet reserved. A frame is reserved in the cycle after its
  // first beat, and the held cell when it is taken, because a frame pops as
  // many cells as it writes and the last pop is the next frame's head.
  logic [CELL_W-1:0]  freed_seen;
  logic [CELL_W-1:0]  freed_last;
  logic [CELL_W-1:0]  freed_new;
  logic [AVAIL_W-1:0] reserve;
  logic [AVAIL_W-1:0] avail;
  logic [AVAIL_W-1:0] avail_next;

  assign freed_new = freed_seen - freed_last;
  assign reserve = (reserve_frame ? AVAIL_W'(port_cells) : '0) + AVAIL_W'(take_held);
  assign avail_next = avail - reserve + AVAIL_W'(freed_new);

  always_ff @(posedge clk) begin
    freed_seen <= freed_count;
    freed_last <= freed_seen;
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      avail <= AVAIL_W'(TOTAL_CELLS);
    end else begin
      avail <= avail_next;
    end
  end

  // Descriptors wait here while desc_fifo is full, so a frame's first cell is
  // never held back by the scheduler. owed counts the reserved frames whose
  // descriptor has not left yet, and the port starts a frame only while owed
  // leaves room for it.
  logic [1:0][DESC_W-1:0] desc_wait;
  logic [1:0][DESC_W-1:0] desc_wait_next;
  logic [1:0]             desc_count;
  logic [1:0]             desc_count_next;
  logic [DESC_W-1:0]      desc_word;
  logic                   desc_store;
  logic [1:0]             owed;
  logic [1:0]             owed_next;

  // The frame's second cell goes with it, so that the engine can ask for the
  // first body cell without waiting for the head cell's link.
  assign desc_word = {alloc_cell, held_cell, class_length, class_onu};
  assign desc_push = ~desc_full & ((desc_count != 2'd0) | admit);
  assign desc_data = (desc_count != 2'd0) ? desc_wait[0] : desc_word;
  assign desc_store = admit & ((desc_count != 2'd0) | desc_full);

  always_comb begin
    desc_wait_next = desc_wait;
    desc_count_next = desc_count;
    if (desc_push && desc_count != 2'd0) begin
      desc_wait_next[0] = desc_wait[1];
      desc_count_next = desc_count - 2'd1;
    end
    if (desc_store) begin
      desc_wait_next[desc_count_next[0]] = desc_word;
      desc_count_next = desc_count_next + 2'd1;
    end
  end

  assign owed_next = owed + 2'(reserve_frame) - 2'(desc_push);

  always_ff @(posedge clk) begin
    desc_wait <= desc_wait_next;
    if (flush) begin
      desc_count <= 2'd0;
      owed <= 2'd0;
    end else begin
      desc_count <= desc_count_next;
      owed <= owed_next;
    end
  end

  // packet at the port
  logic               front_config;
  logic               front_length_ok;
  logic [CELLS_W-1:0] front_cells;
  logic [CELLS_W-1:0] front_beats;
  logic               packet_length_ok;
  logic [CELLS_W-1:0] packet_cells;
  logic               early_tlast;
  logic               slow_end;

  always_ff @(posedge clk) begin
    if (first_accept) begin
      front_config <= in_tuser[21];
      front_beats <= CELLS_W'(1);
    end else if (accept && front_beats != '1) begin
      front_beats <= front_beats + CELLS_W'(1);
    end
    if (port_valid && port_first) begin
      front_length_ok <= port_length_ok;
      front_cells <= port_cells;
    end
  end

  assign packet_length_ok = (port_valid & port_first) ? port_length_ok : front_length_ok;
  assign packet_cells = (port_valid & port_first) ? port_cells : front_cells;
  assign early_tlast = ~front_config & packet_length_ok & ({1'b0, front_beats} + 7'd1 < {1'b0, packet_cells});

  // A packet that may keep the write stage busy after its last beat (commands
  // that wait for cmd_fifo, zero cells after an early in_tlast, or any packet of
  // one beat, whose kind we do not decode from the pins) holds the next packet
  // back until every beat ahead has been written.
  logic hold;
  logic hold_next;
  logic back_idle;

  assign slow_end = accept & in_tlast & (first_accept | front_config | early_tlast);
  assign back_idle = ~port_valid & (skid_count == 2'd0) & ~class_valid & (state == IDLE);
  assign hold_next = slow_end | hold & ~back_idle;

  // Commands kept through a flush hold the first packet after it in the same way.
  always_ff @(posedge clk) begin
    if (flush) begin
      hold <= 1'b1;
    end else begin
      hold <= hold_next;
    end
  end

  // A first beat is taken without looking at it when the largest frame fits.
  // Otherwise we wait for it to be offered and read its length from the port
  // register, which costs two cycles only when the buffer is nearly full.
  // A frame also waits until every configuration write ahead of it is done, so
  // that it is looked up with their values. The count of writes done comes
  // from clk_800 and changes only between clk_400 edges.
  logic [ORDER_W-1:0] writes_in;
  logic [ORDER_W-1:0] writes_seen;
  logic               writes_clear;

  always_ff @(posedge clk) begin
    writes_seen <= writes_done;
  end

  assign writes_clear = writes_seen == writes_in;

  logic peek_valid;
  logic frame_room;
  logic start_ok;

  assign peek_valid = port_offered & ~port_valid & ~port_open;
  assign frame_room = owed_next != 2'd2;
  assign start_ok = writes_clear & frame_room & (avail_next >= AVAIL_W'(MAX_CELLS))
                  | peek_valid & (port_config | ~port_length_ok)
                  | peek_valid & writes_clear & frame_room & (avail_next >= AVAIL_W'(port_cells));

  // in_tready: free at a packet boundary, high inside a frame and in the
  // dropped rest of a packet, and inside a configuration packet as long as the
  // skid buffer has room
  always_comb begin
    if (accept ? in_tlast : ~port_open) begin
      ready_next = skid_room & ~hold_next & start_ok;
    end else if (port_drop) begin
      ready_next = 1'b1;
    end else if (first_accept ? in_tuser[21] : front_config) begin
      ready_next = skid_room;
    end else begin
      ready_next = 1'b1;
    end
  end

  // We open the port on the edge that ends a flush, before the held cell has
  // arrived. The links hand out fresh cells from their first cycle after the
  // flush, so the held cell is taken two clk_400 cycles later and a frame taken
  // at once reaches the write stage exactly then. At a packet boundary we wait
  // instead while kept commands are in the pipeline or a kept write is not done.
  always_ff @(posedge clk) begin
    if (flush) begin
      ready_q <= port_open | back_idle & writes_clear;
    end else begin
      ready_q <= ready_next;
    end
  end

  // write port and open frame progress
  always_ff @(posedge clk) begin
    if (flush) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= cell_write;
    end
  end

  always_ff @(posedge clk) begin
    if (cell_write) begin
      wr_cell <= held_cell;
      wr_next <= alloc_cell;
      wr_last <= last_cell;
      wr_abort <= pad_write & last_cell | late_end;
      wr_data <= pad_write ? '0 : class_data;
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      open_valid <= 1'b0;
    end else if (admit) begin
      open_valid <= 1'b1;
    end else if (cell_write && last_cell) begin
      open_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (admit) begin
      open_head <= held_cell;
      open_written <= CELLS_W'(1);
    end else if (cell_write) begin
      open_written <= open_written + CELLS_W'(1);
    end
  end

  // command
  assign cmd_push = command;
  assign cmd_data = class_data[CMD_W-1:0];

  // running counts for the stream order and the commands kept through a flush
  always_ff @(posedge clk) begin
    if (all_reset) begin
      commands_in <= '0;
      frames_in <= '0;
      writes_in <= '0;
    end else begin
      commands_in <= commands_in + ORDER_W'(port_valid & front_config);
      frames_in <= frames_in + ORDER_W'(admit);
      writes_in <= writes_in + ORDER_W'(command & (class_data[CMD_OP +: 2] == OP_WRITE));
    end
  end

  // event counts
  logic length_error;

  assign length_error = skip & first_beat & ~class_length_ok & ~class_stale;

  always_ff @(posedge clk) begin
    if (all_reset) begin
      abort_count <= '0;
      length_error_count <= '0;
    end else begin
      abort_count <= abort_count + 16'(early_end | late_end);
      length_error_count <= length_error_count + 16'(length_error);
    end
  end

  // Checks start with the first flush, because before it the state is
  // whatever the flops powered up with.
  logic checks_armed;

  always @(posedge clk) begin
    checks_armed <= checks_armed | flush;
  end

  // checks
  always @(posedge clk) begin
    if (checks_armed && !flush) begin
      skid_overflow: assert (!(port_valid && !head_pop && skid_count == 2'd2));
      alloc_underflow: assert (!(alloc_pop && !alloc_valid));
      desc_overflow: assert (!(desc_store && desc_count == 2'd2 && !desc_push));
      cmd_overflow: assert (!(cmd_push && cmd_full));
      avail_range: assert (avail <= AVAIL_W'(TOTAL_CELLS));
      admit_waits: assert (!(class_valid && first_beat && !class_config && class_length_ok && !class_stale
                             && !can_write));
      write_waits: assert (!(class_valid && state == DATA && !can_write));
    end
  end

endmodule
