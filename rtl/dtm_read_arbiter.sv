// Read arbiter of the payload buffer. Each clk_400 cycle it grants up to two cell
// reads in two banks other than the bank written in that cycle, only for cells
// the ingress has written and only while the destination FIFO has room. Each
// engine asks for heads and body cells through FIFOs of their own. The order is
// the scheduler's prefetched heads, then the other requests by the cycles
// left until their cells are due, in four classes with body cells ahead of
// heads, and within each class the engines take turns from a rotating pointer.
module dtm_read_arbiter
  import dtm_pkg::*;
(
  input  logic                           clk,
  input  logic                           flush,

  input  logic [NUM_WL-1:0]              req_valid,
  input  logic [NUM_WL-1:0][REQ_W-1:0]   req_data,
  output logic [NUM_WL-1:0]              req_pop,
  input  logic [NUM_WL-1:0]              head_req_valid,
  input  logic [NUM_WL-1:0][HEAD_REQ_W-1:0] head_req_data,
  output logic [NUM_WL-1:0]              head_req_pop,
  input  logic                           prefetch_valid,
  input  logic [PREFETCH_W-1:0]          prefetch_data,
  output logic                           prefetch_pop,

  input  logic                           write_valid,
  input  logic [1:0]                     write_bank,
  input  logic                           open_valid,
  input  logic [CELL_W-1:0]              open_head,
  input  logic [CELLS_W-1:0]             open_written,
  input  logic [NUM_WL-1:0]              head_room,
  input  logic [NUM_WL-1:0]              body_room,

  output logic [1:0]                     grant_valid,
  output logic [1:0][CELL_W-1:0]         grant_cell,
  output logic [1:0][2:0]                grant_wl,
  output logic [1:0]                     grant_head
);

  // The head of a frame is freed as soon as it is read, so the ingress may
  // reuse it as the head of the frame it writes next while an engine still
  // reads the old frame. Before its head is read, a frame's head cell names
  // it alone, and its reads are held behind the writer whenever it is the
  // open frame. After that we go by whether it was the open frame when its
  // head was granted, noted in frame_open by frame number. An engine's first
  // body read of a frame can be granted before or after that frame's head, so
  // frames are numbered separately by head grants and by first body grants,
  // and a frame's head has been granted when more heads than first body
  // reads have been granted up to it. The flags clear whenever no frame is
  // open, which happens between any two frames.
  logic [NUM_WL-1:0][2:0] heads_granted;
  logic [NUM_WL-1:0][2:0] firsts_granted;
  logic [NUM_WL-1:0][3:0] frame_open;
  logic [NUM_WL-1:0]      first_open;
  logic [NUM_WL-1:0]      later_open;
  logic [NUM_WL-1:0]      two_ahead;

  // candidates, one head and one body per engine
  logic [2:0]                     prefetch_wl;
  logic [CELL_W-1:0]              prefetch_cell;
  logic                           prefetch_free;
  logic [NUM_WL-1:0]              request_free;
  logic [NUM_WL-1:0]              head_from_prefetch;
  logic [NUM_WL-1:0]              head_ok;
  logic [NUM_WL-1:0]              body_ok;
  logic [NUM_WL-1:0][CELL_W-1:0]  head_cell;
  logic [NUM_WL-1:0][CELL_W-1:0]  body_cell;
  logic [NUM_WL-1:0][1:0]         head_class;
  logic [NUM_WL-1:0][1:0]         body_class;

  // cycles left until each request's cell is due
  logic [NUM_WL-1:0]              head_seen;
  logic [NUM_WL-1:0]              body_seen;
  logic [NUM_WL-1:0][4:0]         head_left;
  logic [NUM_WL-1:0][4:0]         body_left;

  assign prefetch_wl = prefetch_data[CELL_W +: 3];
  assign prefetch_cell = prefetch_data[CELL_W-1:0];
  assign prefetch_free = prefetch_valid & ~(write_valid & (write_bank == prefetch_cell[CELL_W-1 -: 2]));

  // classes, 3 the most pressing
  // A granted cell reaches its engine four cycles after the grant, so a
  // request in class 3 must go within about two cycles.
  function automatic logic [1:0] class_of(logic [4:0] left);
    if (left <= 5'd6)
      return 2'd3;
    else if (left <= 5'd10)
      return 2'd2;
    else if (left <= 5'd16)
      return 2'd1;
    else
      return 2'd0;
  endfunction

  for (genvar w = 0; w < NUM_WL; w++) begin : g_candidate
    logic [CELL_W-1:0]  request_cell;
    logic [CELL_W-1:0]  head_request_cell;
    logic [4:0]         head_left_now;
    logic [4:0]         body_left_now;
    logic [CELL_W-1:0]  request_frame;
    logic [CELLS_W-1:0] request_index;
    logic               written;
    logic               bank_free;
    logic               head_bank_free;

    assign request_cell = req_data[w][REQ_CELL +: CELL_W];
    assign request_frame = req_data[w][REQ_FRAME +: CELL_W];
    assign request_index = req_data[w][REQ_INDEX +: CELLS_W];

    // readers stay behind the writer of an open frame
    assign written = ~(open_valid & (open_head == request_frame) & (open_written <= request_index)
                       & ((request_index == CELLS_W'(1)) ? first_open[w] : later_open[w]));
    assign bank_free = ~(write_valid & (write_bank == request_cell[CELL_W-1 -: 2]));
    assign request_free[w] = req_valid[w] & written & bank_free;

    // A head is always written, so only its bank is checked.
    assign head_request_cell = head_req_data[w][HEAD_REQ_CELL +: CELL_W];
    assign head_bank_free = ~(write_valid & (write_bank == head_request_cell[CELL_W-1 -: 2]));
    assign head_from_prefetch[w] = ~head_req_valid[w];
    // A head waits while two heads of this engine still wait for their first
    // body reads, which the open flags below can follow.
    assign head_ok[w] = head_room[w] & ~two_ahead[w]
                      & (head_req_valid[w] & head_bank_free
                         | head_from_prefetch[w] & prefetch_free & (prefetch_wl == 3'(w)));
    assign head_cell[w] = head_from_prefetch[w] ? prefetch_cell : head_request_cell;
    assign body_ok[w] = body_room[w] & request_free[w];
    assign body_cell[w] = request_cell;

    // A request's beats to its due beat, at two cycles a beat, count down
    // from the cycle it reaches the front of its FIFO.
    assign head_left_now = head_seen[w] ? head_left[w] : {head_req_data[w][HEAD_REQ_DUE +: DUE_W], 1'b0};
    assign body_left_now = body_seen[w] ? body_left[w] : {req_data[w][REQ_DUE +: DUE_W], 1'b0};
    assign head_class[w] = class_of(head_left_now);
    assign body_class[w] = class_of(body_left_now);

    always_ff @(posedge clk) begin
      if (flush) begin
        head_seen[w] <= 1'b0;
        body_seen[w] <= 1'b0;
      end else begin
        head_seen[w] <= head_req_valid[w] & ~head_req_pop[w];
        body_seen[w] <= req_valid[w] & ~req_pop[w];
      end
    end

    always_ff @(posedge clk) begin
      head_left[w] <= head_left_now - 5'(head_left_now != 5'd0);
      body_left[w] <= body_left_now - 5'(body_left_now != 5'd0);
    end
  end

  // Requests by level, highest first: prefetched heads, then each class
  // from 3 down with its body cells ahead of its heads. A grant takes the
  // highest level that has a request, and in it the first engine from the
  // rotating pointer. We pick the level and the engine in parallel rather
  // than through one chain of priority loops, to keep the arbiter within a
  // clk_400 cycle.
  // A head's count runs three beats ahead of its due beat, so a head in the
  // class of a body cell is usually due after that cell, which goes first.
  localparam int LEVELS = 9;
  localparam logic [LEVELS-1:0] LEVEL_HEAD = 9'b101010101;

  logic [2:0] rotate;

  // found, head, engine
  function automatic logic [4:0] pick(logic [LEVELS-1:0][NUM_WL-1:0] levels, logic [2:0] start);
    logic [LEVELS-1:0]     present;
    logic [LEVELS-1:0]     chosen;
    logic [NUM_WL-1:0]     candidates;
    logic                  head;
    logic [2*NUM_WL-1:0]   doubled;
    logic [NUM_WL-1:0]     rotated;
    logic [2:0]            offset;
    logic                  found;

    for (int level = 0; level < LEVELS; level++) begin
      present[level] = |levels[level];
    end
    for (int level = 0; level < LEVELS; level++) begin
      chosen[level] = present[level] & ~|(present & LEVELS'((1 << level) - 1));
    end

    candidates = '0;
    head = 1'b0;
    for (int level = 0; level < LEVELS; level++) begin
      candidates = candidates | (levels[level] & {NUM_WL{chosen[level]}});
      head = head | (chosen[level] & LEVEL_HEAD[level]);
    end

    doubled = {candidates, candidates} >> start;
    rotated = doubled[NUM_WL-1:0];
    found = |rotated;
    offset = '0;
    for (int bit_index = NUM_WL - 1; bit_index >= 0; bit_index--) begin
      if (rotated[bit_index]) begin
        offset = 3'(bit_index);
      end
    end
    return {found, head, start + offset};
  endfunction

  // first grant
  logic [LEVELS-1:0][NUM_WL-1:0] first_levels;
  logic [4:0]                    first_pick;
  logic [2:0]                    first_wl;
  logic                          first_head;
  logic [2:0]                    second_wl;
  logic                          second_head;

  assign first_levels[0] = head_ok & head_from_prefetch;

  for (genvar c = 0; c < 4; c++) begin : g_first_level
    for (genvar w = 0; w < NUM_WL; w++) begin : g_engine
      assign first_levels[1 + 2 * c][w] = body_ok[w] & (body_class[w] == 2'(3 - c));
      assign first_levels[2 + 2 * c][w] = head_ok[w] & ~head_from_prefetch[w] & (head_class[w] == 2'(3 - c));
    end
  end

  assign first_pick = pick(first_levels, rotate);
  assign grant_valid[0] = first_pick[4] & ~flush;
  assign first_head = first_pick[3];
  assign first_wl = first_pick[2:0];

  assign grant_cell[0] = first_head ? head_cell[first_wl] : body_cell[first_wl];
  assign grant_wl[0] = first_wl;
  assign grant_head[0] = first_head;

  // second grant, another engine in another bank
  logic [1:0]        first_bank;
  logic [NUM_WL-1:0] head_second;
  logic [NUM_WL-1:0] body_second;

  assign first_bank = grant_cell[0][CELL_W-1 -: 2];

  for (genvar w = 0; w < NUM_WL; w++) begin : g_second
    logic other;

    assign other = ~grant_valid[0] | (first_wl != 3'(w));
    assign head_second[w] = head_ok[w] & other & (head_cell[w][CELL_W-1 -: 2] != first_bank);
    assign body_second[w] = body_ok[w] & other & (body_cell[w][CELL_W-1 -: 2] != first_bank);
  end

  logic [LEVELS-1:0][NUM_WL-1:0] second_levels;
  logic [4:0]                    second_pick;

  assign second_levels[0] = head_second & head_from_prefetch;

  for (genvar c = 0; c < 4; c++) begin : g_second_level
    for (genvar w = 0; w < NUM_WL; w++) begin : g_engine
      assign second_levels[1 + 2 * c][w] = body_second[w] & (body_class[w] == 2'(3 - c));
      assign second_levels[2 + 2 * c][w] = head_second[w] & ~head_from_prefetch[w] & (head_class[w] == 2'(3 - c));
    end
  end

  assign second_pick = pick(second_levels, rotate);
  assign grant_valid[1] = second_pick[4] & grant_valid[0];
  assign second_head = second_pick[3];
  assign second_wl = second_pick[2:0];

  assign grant_cell[1] = second_head ? head_cell[second_wl] : body_cell[second_wl];
  assign grant_wl[1] = second_wl;
  assign grant_head[1] = second_head;

  // pops
  for (genvar w = 0; w < NUM_WL; w++) begin : g_pop
    logic first_here;
    logic second_here;

    assign first_here = grant_valid[0] & (first_wl == 3'(w));
    assign second_here = grant_valid[1] & (second_wl == 3'(w));
    assign req_pop[w] = first_here & ~first_head | second_here & ~second_head;
    assign head_req_pop[w] = (first_here & first_head | second_here & second_head) & ~head_from_prefetch[w];
  end

  assign prefetch_pop = grant_valid[0] & first_head & head_from_prefetch[first_wl]
                      | grant_valid[1] & second_head & head_from_prefetch[second_wl];

  // frames read behind the writer
  // flags for the next cycle: the first body read's frame, the frame before
  // it, and two heads granted ahead of first body reads
  function automatic logic [2:0] open_flags(logic [2:0] heads, logic [2:0] firsts, logic [3:0] opens);
    logic [2:0] ahead;
    logic [1:0] first_frame;
    logic [1:0] later_frame;
    ahead = heads - firsts;
    first_frame = firsts[1:0];
    later_frame = first_frame - 2'd1;
    return {$signed(ahead) > 3'sd0 ? opens[first_frame] : 1'b1,
            $signed(ahead) >= 3'sd0 ? opens[later_frame] : 1'b1,
            $signed(ahead) >= 3'sd2};
  endfunction

  for (genvar w = 0; w < NUM_WL; w++) begin : g_open
    logic       head_granted;
    logic       first_body_granted;
    logic [3:0] opens_kept;
    logic [3:0] opens_head;
    logic [2:0] flags_none;
    logic [2:0] flags_head;
    logic [2:0] flags_body;
    logic [2:0] flags_next;

    assign head_granted = grant_valid[0] & (first_wl == 3'(w)) & first_head
                        | grant_valid[1] & (second_wl == 3'(w)) & second_head;
    assign first_body_granted = (grant_valid[0] & (first_wl == 3'(w)) & ~first_head
                                 | grant_valid[1] & (second_wl == 3'(w)) & ~second_head)
                              & (req_data[w][REQ_INDEX +: CELLS_W] == CELLS_W'(1));

    // An engine gets at most one grant a cycle, so the three cases are
    // worked out ahead of the grant and picked by it.
    always_comb begin
      opens_kept = open_valid ? frame_open[w] : 4'd0;
      opens_head = opens_kept;
      opens_head[heads_granted[w][1:0]] = open_valid & (open_head == head_cell[w]);
    end

    assign flags_none = open_flags(heads_granted[w], firsts_granted[w], opens_kept);
    assign flags_head = open_flags(heads_granted[w] + 3'd1, firsts_granted[w], opens_head);
    assign flags_body = open_flags(heads_granted[w], firsts_granted[w] + 3'd1, opens_kept);
    assign flags_next = head_granted ? flags_head : first_body_granted ? flags_body : flags_none;

    always_ff @(posedge clk) begin
      if (flush) begin
        heads_granted[w] <= 3'd0;
        firsts_granted[w] <= 3'd0;
        frame_open[w] <= 4'd0;
        first_open[w] <= 1'b1;
        later_open[w] <= 1'b1;
        two_ahead[w] <= 1'b0;
      end else begin
        heads_granted[w] <= heads_granted[w] + 3'(head_granted);
        firsts_granted[w] <= firsts_granted[w] + 3'(first_body_granted);
        frame_open[w] <= head_granted ? opens_head : opens_kept;
        {first_open[w], later_open[w], two_ahead[w]} <= flags_next;
      end
    end

    // An engine takes a third head only after its oldest frame's first body
    // read, because the head before it must have been sent. First body reads
    // run at most two frames ahead of heads.
    always @(posedge clk) begin
      if (!flush) begin
        two_heads_ahead: assert (!(head_granted && two_ahead[w]));
        firsts_ahead: assert ($signed(heads_granted[w] - firsts_granted[w]) >= -3'sd2);
      end
    end
  end

  // rotation, to the engine after the last one served
  always_ff @(posedge clk) begin
    if (flush) begin
      rotate <= '0;
    end else if (grant_valid[1]) begin
      rotate <= second_wl + 3'd1;
    end else if (grant_valid[0]) begin
      rotate <= first_wl + 3'd1;
    end
  end

endmodule
