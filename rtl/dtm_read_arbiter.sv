// Read arbiter of the payload buffer. Each clk_400 cycle it grants up to two cell
// reads in two banks other than the bank written in that cycle, only for cells
// the ingress has written and only while the destination FIFO has room. Each
// engine asks for heads and body cells through FIFOs of their own. The order is
// the scheduler's prefetched heads, then body cells that an engine marks
// critical, the engines' heads, body cells marked urgent, and the rest, and
// within each class the engines take turns from a rotating pointer.
module dtm_read_arbiter
  import dtm_pkg::*;
(
  input  logic                           clk,
  input  logic                           flush,

  input  logic [NUM_WL-1:0]              req_valid,
  input  logic [NUM_WL-1:0][REQ_W-1:0]   req_data,
  output logic [NUM_WL-1:0]              req_pop,
  input  logic [NUM_WL-1:0]              head_req_valid,
  input  logic [NUM_WL-1:0][CELL_W-1:0]  head_req_cell,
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
  // reads the old frame, and the progress rule would stall that engine on the
  // wrong frame. We therefore note for each engine whether its frame was the
  // open one when its head was granted (head_open), and copy that to body_open
  // when the frame's first body cell is granted, since a head for the next
  // frame may be granted before the current frame's body is done. The flags
  // clear whenever no frame is open, which happens between any two frames.
  //
  // A prefetched head can be granted while the current frame's first body
  // read still waits, for a frame released from the hold ring. That head's
  // flag is kept in next_open and moves to head_open at the first body grant,
  // so the waiting read keeps its own flag. first_due and next_due mark the
  // heads whose first body read is still to come.
  logic [NUM_WL-1:0] head_open;
  logic [NUM_WL-1:0] body_open;
  logic [NUM_WL-1:0] next_open;
  logic [NUM_WL-1:0] first_due;
  logic [NUM_WL-1:0] next_due;

  // candidates, one head and one body per engine
  logic [2:0]                     prefetch_wl;
  logic [CELL_W-1:0]              prefetch_cell;
  logic                           prefetch_free;
  logic [NUM_WL-1:0]              request_free;
  logic [NUM_WL-1:0]              head_from_prefetch;
  logic [NUM_WL-1:0]              head_ok;
  logic [NUM_WL-1:0]              body_urgent;
  logic [NUM_WL-1:0]              body_critical;
  logic [NUM_WL-1:0]              body_ok;
  logic [NUM_WL-1:0][CELL_W-1:0]  head_cell;
  logic [NUM_WL-1:0][CELL_W-1:0]  body_cell;

  assign prefetch_wl = prefetch_data[CELL_W +: 3];
  assign prefetch_cell = prefetch_data[CELL_W-1:0];
  assign prefetch_free = prefetch_valid & ~(write_valid & (write_bank == prefetch_cell[CELL_W-1 -: 2]));

  for (genvar w = 0; w < NUM_WL; w++) begin : g_candidate
    logic [CELL_W-1:0]  request_cell;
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
                       & ((request_index == CELLS_W'(1)) ? head_open[w] : body_open[w]));
    assign bank_free = ~(write_valid & (write_bank == request_cell[CELL_W-1 -: 2]));
    assign request_free[w] = req_valid[w] & written & bank_free;

    // A head is always written, so only its bank is checked.
    assign head_bank_free = ~(write_valid & (write_bank == head_req_cell[w][CELL_W-1 -: 2]));
    assign head_from_prefetch[w] = ~head_req_valid[w];
    // A head waits while two heads of this engine still wait for their first
    // body reads, which the open flags below can follow.
    assign head_ok[w] = head_room[w] & ~next_due[w]
                      & (head_req_valid[w] & head_bank_free
                         | head_from_prefetch[w] & prefetch_free & (prefetch_wl == 3'(w)));
    assign head_cell[w] = head_from_prefetch[w] ? prefetch_cell : head_req_cell[w];
    assign body_ok[w] = body_room[w] & request_free[w];
    assign body_urgent[w] = req_data[w][REQ_URGENT];
    assign body_critical[w] = req_data[w][REQ_CRITICAL];
    assign body_cell[w] = request_cell;
  end

  // first grant
  logic [2:0] rotate;
  logic [2:0] first_wl;
  logic       first_head;
  logic [2:0] second_wl;
  logic       second_head;

  always_comb begin
    grant_valid[0] = 1'b0;
    first_wl = '0;
    first_head = 1'b0;
    for (int offset = NUM_WL - 1; offset >= 0; offset--) begin
      if (body_ok[rotate + 3'(offset)]) begin
        grant_valid[0] = 1'b1;
        first_wl = rotate + 3'(offset);
        first_head = 1'b0;
      end
    end
    for (int offset = NUM_WL - 1; offset >= 0; offset--) begin
      if (body_ok[rotate + 3'(offset)] && body_urgent[rotate + 3'(offset)]) begin
        grant_valid[0] = 1'b1;
        first_wl = rotate + 3'(offset);
        first_head = 1'b0;
      end
    end
    for (int offset = NUM_WL - 1; offset >= 0; offset--) begin
      if (head_ok[rotate + 3'(offset)]) begin
        grant_valid[0] = 1'b1;
        first_wl = rotate + 3'(offset);
        first_head = 1'b1;
      end
    end
    for (int offset = NUM_WL - 1; offset >= 0; offset--) begin
      if (body_ok[rotate + 3'(offset)] && body_critical[rotate + 3'(offset)]) begin
        grant_valid[0] = 1'b1;
        first_wl = rotate + 3'(offset);
        first_head = 1'b0;
      end
    end
    for (int offset = NUM_WL - 1; offset >= 0; offset--) begin
      if (head_ok[rotate + 3'(offset)] && head_from_prefetch[rotate + 3'(offset)]) begin
        grant_valid[0] = 1'b1;
        first_wl = rotate + 3'(offset);
        first_head = 1'b1;
      end
    end
    grant_valid[0] = grant_valid[0] & ~flush;
  end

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

  always_comb begin
    grant_valid[1] = 1'b0;
    second_wl = '0;
    second_head = 1'b0;
    for (int offset = NUM_WL - 1; offset >= 0; offset--) begin
      if (body_second[rotate + 3'(offset)]) begin
        grant_valid[1] = 1'b1;
        second_wl = rotate + 3'(offset);
        second_head = 1'b0;
      end
    end
    for (int offset = NUM_WL - 1; offset >= 0; offset--) begin
      if (body_second[rotate + 3'(offset)] && body_urgent[rotate + 3'(offset)]) begin
        grant_valid[1] = 1'b1;
        second_wl = rotate + 3'(offset);
        second_head = 1'b0;
      end
    end
    for (int offset = NUM_WL - 1; offset >= 0; offset--) begin
      if (head_second[rotate + 3'(offset)]) begin
        grant_valid[1] = 1'b1;
        second_wl = rotate + 3'(offset);
        second_head = 1'b1;
      end
    end
    for (int offset = NUM_WL - 1; offset >= 0; offset--) begin
      if (body_second[rotate + 3'(offset)] && body_critical[rotate + 3'(offset)]) begin
        grant_valid[1] = 1'b1;
        second_wl = rotate + 3'(offset);
        second_head = 1'b0;
      end
    end
    for (int offset = NUM_WL - 1; offset >= 0; offset--) begin
      if (head_second[rotate + 3'(offset)] && head_from_prefetch[rotate + 3'(offset)]) begin
        grant_valid[1] = 1'b1;
        second_wl = rotate + 3'(offset);
        second_head = 1'b1;
      end
    end
    grant_valid[1] = grant_valid[1] & grant_valid[0];
  end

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
  for (genvar w = 0; w < NUM_WL; w++) begin : g_open
    logic head_granted;
    logic first_body_granted;

    assign head_granted = grant_valid[0] & (first_wl == 3'(w)) & first_head
                        | grant_valid[1] & (second_wl == 3'(w)) & second_head;
    assign first_body_granted = (grant_valid[0] & (first_wl == 3'(w)) & ~first_head
                                 | grant_valid[1] & (second_wl == 3'(w)) & ~second_head)
                              & (req_data[w][REQ_INDEX +: CELLS_W] == CELLS_W'(1));

    always_ff @(posedge clk) begin
      if (flush || !open_valid) begin
        head_open[w] <= 1'b0;
        body_open[w] <= 1'b0;
        next_open[w] <= 1'b0;
      end else if (first_body_granted) begin
        body_open[w] <= head_open[w];
        head_open[w] <= next_open[w];
        next_open[w] <= 1'b0;
      end else if (head_granted && first_due[w]) begin
        next_open[w] <= open_head == head_cell[w];
      end else if (head_granted) begin
        head_open[w] <= open_head == head_cell[w];
      end
    end

    always_ff @(posedge clk) begin
      if (flush) begin
        first_due[w] <= 1'b0;
        next_due[w] <= 1'b0;
      end else if (first_body_granted) begin
        first_due[w] <= next_due[w];
        next_due[w] <= 1'b0;
      end else if (head_granted) begin
        first_due[w] <= 1'b1;
        next_due[w] <= first_due[w];
      end
    end

    // An engine takes a third head only after its oldest frame's first body
    // read, because the head before it must have been sent.
    always @(posedge clk) begin
      if (!flush) begin
        two_heads_ahead: assert (!(head_granted && next_due[w]));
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
