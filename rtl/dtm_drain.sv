// Drain of dropped frames. The scheduler hands over {head, cells}, and we queue
// a few frames and walk each one cell by cell through the drain port of the
// link manager, which returns the cell's link and pushes the cell onto its free
// list. A cell of the frame the ingress is still writing is read once written.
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
  localparam int FRAME_W = CELL_W + CELLS_W;
  localparam int PROGRESS_W = 1 + CELL_W + CELLS_W;

  // The ingress link write of a cell reaches the link macro through batch_fifo
  // and the link manager's slot A up to seven clk_800 cycles after the progress
  // register shows it. We therefore look at the progress six cycles after its
  // capture, so that our link read of a cell always follows its link write.
  // A new frame also waits until the delayed progress is younger than its
  // arrival, because before that the delayed copy may not show it open yet.
  localparam int PROGRESS_DELAY = 6;
  localparam logic [2:0] SETTLE = 3'(PROGRESS_DELAY + 1);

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
  logic [1:0]                    write_pointer;
  logic [1:0]                    read_pointer;
  logic [2:0]                    count;
  logic                          frame_valid;
  logic                          frame_done;
  logic [CELL_W-1:0]             frame_head;
  logic [CELLS_W-1:0]            frame_cells;

  assign drop_ready = count != 3'(DEPTH);
  assign frame_valid = count != 3'd0;
  assign {frame_head, frame_cells} = frames[read_pointer];

  always_ff @(posedge clk) begin
    if (drop_valid && drop_ready) begin
      frames[write_pointer] <= {drop_head, drop_cells};
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      write_pointer <= write_pointer + 2'(drop_valid & drop_ready);
      read_pointer <= read_pointer + 2'(frame_done);
      count <= count + 3'(drop_valid & drop_ready) - 3'(frame_done);
    end
  end

  // walk
  logic [2:0]         settle;
  logic               waiting;
  logic [CELLS_W-1:0] index;
  logic [CELL_W-1:0]  next_cell;
  logic               written;

  always_ff @(posedge clk) begin
    if (flush || frame_done) begin
      settle <= '0;
    end else if (frame_valid && settle != SETTLE) begin
      settle <= settle + 3'd1;
    end
  end

  assign written = (settle == SETTLE) & ~(late_valid & (late_head == frame_head) & (late_written <= index));
  assign drain_req_valid = frame_valid & ~waiting & written;
  assign drain_req_cell = (index == '0) ? frame_head : next_cell;
  assign frame_done = drain_rsp_valid & (index == frame_cells - CELLS_W'(1));

  always_ff @(posedge clk) begin
    if (flush) begin
      waiting <= 1'b0;
      index <= '0;
    end else begin
      if (drain_req_valid && drain_req_ready) begin
        waiting <= 1'b1;
      end else if (drain_rsp_valid) begin
        waiting <= 1'b0;
      end
      if (frame_done) begin
        index <= '0;
      end else if (drain_rsp_valid) begin
        index <= index + CELLS_W'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (drain_rsp_valid) begin
      next_cell <= drain_rsp_link[LINK_NEXT +: CELL_W];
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
      frame_size: assert (!(drop_valid && drop_ready && drop_cells == '0));
      response_expected: assert (!(drain_rsp_valid && !waiting));
      abort_on_last: assert (!(drain_rsp_valid && drain_rsp_link[LINK_ABORT] && index != frame_cells - CELLS_W'(1)));
    end
  end

endmodule
