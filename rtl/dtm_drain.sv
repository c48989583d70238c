// Drain of dropped frames. The scheduler hands over {head, cells}, and we queue
// a few frames and walk them cell by cell through the drain port of the link
// manager, which returns the cell's link and pushes the cell onto its free list.
// Four walkers take frames in turn and share the port, so that their link
// reads overlap. A cell of the frame the ingress is still writing is read once
// written. A frame's settling time runs from its arrival in the queue, so a
// frame that waited there is walked at once. Two-cell frames dropped at the
// full ingress rate come one every four cycles, and each walker takes eight
// cycles for one, so the drain keeps up with two walkers to spare.
module dtm_drain
  import dtm_pkg::*;
(
  input  logic               clk,
  input  logic               flush,

  input  logic               drop_valid,
  input  logic [CELL_W-1:0]  drop_head,
  input  logic [CELLS_W-1:0] drop_cells,
  output logic               drop_ready,

  input  logic               open_valid,
  input  logic [CELL_W-1:0]  open_head,
  input  logic [CELLS_W-1:0] open_written,

  output logic               drain_req_valid,
  output logic [CELL_W-1:0]  drain_req_cell,
  input  logic               drain_req_ready,
  input  logic               drain_rsp_valid,
  input  logic [LINK_W-1:0]  drain_rsp_link
);

  localparam int DEPTH = 4;
  localparam int WALKERS = 4;
  localparam int OWNER_W = $clog2(WALKERS);
  localparam int FRAME_W = CELL_W + CELLS_W;
  localparam int PROGRESS_W = 1 + CELL_W + CELLS_W;

  // The ingress link write of a cell reaches the link macro through batch_fifo
  // and the link manager's slot A up to seven clk_800 cycles after the progress
  // register shows it. We therefore look at the progress six cycles after its
  // capture, so that our link read of a cell always follows its link write.
  // A new frame also waits until the delayed progress is younger than its
  // arrival, because before that the delayed copy may not show it open yet;
  // each queue place counts the cycles since its frame arrived.
  localparam int PROGRESS_DELAY = 6;
  localparam logic [2:0] SETTLE = 3'(PROGRESS_DELAY + 1);

  // The link manager answers a drain read exactly three cycles after it takes it.
  localparam int LINK_LATENCY = 3;

  // Checks start with the first flush, because before it the state is
  // whatever the flops powered up with.
  logic checks_armed;

  always @(posedge clk) begin
    checks_armed <= checks_armed | flush;
  end

  // open frame progress, captured and delayed
  logic [PROGRESS_W-1:0]                     progress_seen;
  logic [PROGRESS_DELAY-1:0][PROGRESS_W-1:0] progress_delay;
  logic                                      late_valid;
  logic [CELL_W-1:0]                         late_head;
  logic [CELLS_W-1:0]                        late_written;

  always_ff @(posedge clk) begin
    progress_seen <= {open_valid, open_head, open_written};
    progress_delay[0] <= progress_seen;
    for (int i = 1; i < PROGRESS_DELAY; i++) begin
      progress_delay[i] <= progress_delay[i-1];
    end
  end

  assign {late_valid, late_head, late_written} = progress_delay[PROGRESS_DELAY-1];

  // frame queue
  logic [DEPTH-1:0][FRAME_W-1:0] frames;
  logic [DEPTH-1:0][2:0]         age;
  logic [1:0]                    write_pointer;
  logic [1:0]                    read_pointer;
  logic [2:0]                    count;
  logic                          frame_waiting;
  logic [CELL_W-1:0]             next_head;
  logic [CELLS_W-1:0]            next_cells;
  logic [2:0]                    next_settle;
  logic [WALKERS-1:0]            walker_busy;
  logic [WALKERS-1:0]            start;

  assign drop_ready = count != 3'(DEPTH);
  assign frame_waiting = count != 3'd0;
  assign {next_head, next_cells} = frames[read_pointer];
  assign next_settle = (age[read_pointer] == SETTLE) ? SETTLE : age[read_pointer] + 3'd1;

  // a waiting frame goes to the first idle walker
  always_comb begin
    logic taken;
    taken = ~frame_waiting;
    for (int k = 0; k < WALKERS; k++) begin
      start[k] = ~taken & ~walker_busy[k];
      taken = taken | ~walker_busy[k];
    end
  end

  always_ff @(posedge clk) begin
    if (drop_valid && drop_ready) begin
      frames[write_pointer] <= {drop_head, drop_cells};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (drop_valid && drop_ready && write_pointer == 2'(i)) begin
        age[i] <= '0;
      end else if (age[i] != SETTLE) begin
        age[i] <= age[i] + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      write_pointer <= write_pointer + 2'(drop_valid & drop_ready);
      read_pointer <= read_pointer + 2'(|start);
      count <= count + 3'(drop_valid & drop_ready) - 3'(|start);
    end
  end

  // owner of each link read in flight
  logic [LINK_LATENCY-1:0]              flight_valid;
  logic [LINK_LATENCY-1:0][OWNER_W-1:0] flight_owner;
  logic [OWNER_W-1:0]                   grant_owner;
  logic [OWNER_W-1:0]                   answer_owner;

  always_ff @(posedge clk) begin
    if (flush) begin
      flight_valid <= '0;
    end else begin
      flight_valid <= {flight_valid[LINK_LATENCY-2:0], drain_req_valid & drain_req_ready};
    end
    flight_owner <= {flight_owner[LINK_LATENCY-2:0], grant_owner};
  end

  assign answer_owner = flight_owner[LINK_LATENCY-1];

  // walkers
  logic [WALKERS-1:0]              asking;
  logic [WALKERS-1:0][CELL_W-1:0]  asked_cell;
  logic [WALKERS-1:0]              answered;
  logic [WALKERS-1:0]              finished;
  logic [OWNER_W-1:0]              turn;

  for (genvar k = 0; k < WALKERS; k++) begin : g_walker
    logic [CELL_W-1:0]  head;
    logic [CELLS_W-1:0] cells;
    logic [CELLS_W-1:0] index;
    logic [CELLS_W-1:0] ask_index;
    logic [CELL_W-1:0]  next_cell;
    logic               waiting;
    logic [2:0]         settle;
    logic               open_seen;
    logic               written;
    logic               last;

    assign answered[k] = drain_rsp_valid & (answer_owner == OWNER_W'(k));
    assign last = index == cells - CELLS_W'(1);
    assign finished[k] = answered[k] & last;

    always_ff @(posedge clk) begin
      if (flush) begin
        walker_busy[k] <= 1'b0;
      end else if (start[k]) begin
        walker_busy[k] <= 1'b1;
      end else if (finished[k]) begin
        walker_busy[k] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (start[k]) begin
        head <= next_head;
        cells <= next_cells;
      end
    end

    always_ff @(posedge clk) begin
      if (flush) begin
        settle <= '0;
      end else if (start[k]) begin
        settle <= next_settle;
      end else if (walker_busy[k] && settle != SETTLE) begin
        settle <= settle + 3'd1;
      end
    end

    // Once settled, a frame that the delayed progress shows closed is written
    // whole. We stop comparing then, because its head, freed by our first
    // read, may come back as the head of a later open frame.
    always_ff @(posedge clk) begin
      if (flush || start[k]) begin
        open_seen <= 1'b1;
      end else if (settle == SETTLE && !late_valid) begin
        open_seen <= 1'b0;
      end
    end

    // The answer for one cell is the address of the next, so we ask for the
    // next cell in the cycle the answer arrives.
    assign ask_index = answered[k] ? index + CELLS_W'(1) : index;
    assign asked_cell[k] = answered[k] ? drain_rsp_link[LINK_NEXT +: CELL_W] : ((index == '0) ? head : next_cell);
    assign written = (settle == SETTLE) & ~(open_seen & late_valid & (late_head == head) & (late_written <= ask_index));
    assign asking[k] = walker_busy[k] & (~waiting | answered[k] & ~last) & written;

    always_ff @(posedge clk) begin
      if (flush || start[k]) begin
        waiting <= 1'b0;
        index <= '0;
      end else begin
        if (drain_req_ready && grant_owner == OWNER_W'(k)) begin
          waiting <= 1'b1;
        end else if (answered[k]) begin
          waiting <= 1'b0;
        end
        if (answered[k]) begin
          index <= index + CELLS_W'(1);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (answered[k]) begin
        next_cell <= drain_rsp_link[LINK_NEXT +: CELL_W];
      end
    end

    // checks
    always @(posedge clk) begin
      if (checks_armed && !flush) begin
        response_expected: assert (!(answered[k] && !waiting));
        abort_on_last: assert (!(answered[k] && drain_rsp_link[LINK_ABORT] && !last));
      end
    end
  end

  // The port goes to the first asking walker from the one whose turn it is.
  always_comb begin
    grant_owner = turn;
    for (int offset = WALKERS - 1; offset >= 0; offset--) begin
      if (asking[turn + OWNER_W'(offset)]) begin
        grant_owner = turn + OWNER_W'(offset);
      end
    end
  end

  assign drain_req_valid = |asking;
  assign drain_req_cell = asked_cell[grant_owner];

  always_ff @(posedge clk) begin
    if (flush) begin
      turn <= '0;
    end else if (drain_req_valid && drain_req_ready) begin
      turn <= grant_owner + OWNER_W'(1);
    end
  end

  // checks
  always @(posedge clk) begin
    if (checks_armed && !flush) begin
      frame_size: assert (!(drop_valid && drop_ready && drop_cells == '0));
      answer_in_flight: assert (drain_rsp_valid == flight_valid[LINK_LATENCY-1]);
    end
  end

endmodule
