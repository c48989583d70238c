// Flop FIFO between two phase-related clocks. The storage and the write
// pointer live in the write domain and the read pointer in the read domain;
// each pointer is captured by exactly one register on the other side. Binary
// pointers are safe here because every crossing path is timed by STA.
// A clk_800 side shows its pointer to a divided clock only on edges where that
// clock does not rise (publish low on the others), so that zero-delay
// simulation captures the same value as the chip. A side whose publish is
// tied high shows the pointer itself (WR_SHOWS_POINTER, RD_SHOWS_POINTER).
module dtm_xfifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter bit WR_SHOWS_POINTER = 1'b0,
  parameter bit RD_SHOWS_POINTER = 1'b0
) (
  input  logic             wr_clk,
  input  logic             wr_publish,
  input  logic             wr_flush,
  input  logic             wr_push,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,
  input  logic             rd_clk,
  input  logic             rd_publish,
  input  logic             rd_flush,
  input  logic             rd_pop,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data
);

  // pointer width: index bits plus one wrap bit
  localparam int PTR_W = (DEPTH == 1) ? 1 : (DEPTH == 2) ? 2 : (DEPTH == 4) ? 3 : 4;
  localparam logic [PTR_W-1:0] FULL_DIFF = PTR_W'(DEPTH);

  logic [WIDTH-1:0] storage [DEPTH];
  logic [PTR_W-1:0] wr_ptr;
  logic [PTR_W-1:0] wr_ptr_next;
  logic [PTR_W-1:0] wr_ptr_shown;
  logic [PTR_W-1:0] rd_ptr;
  logic [PTR_W-1:0] rd_ptr_next;
  logic [PTR_W-1:0] rd_ptr_shown;
  logic [PTR_W-1:0] wr_ptr_seen;
  logic [PTR_W-1:0] rd_ptr_seen;

  // write side
  assign wr_ptr_next = wr_flush ? '0 : wr_ptr + PTR_W'(wr_push);

  always_ff @(posedge wr_clk) begin
    wr_ptr <= wr_ptr_next;
  end

  // With publish tied high a copy would only duplicate the pointer, so that
  // side reads the pointer itself.
  if (WR_SHOWS_POINTER) begin : g_wr_direct
    assign wr_ptr_shown = wr_ptr;
  end else begin : g_wr_publish
    always_ff @(posedge wr_clk) begin
      if (wr_publish)
        wr_ptr_shown <= wr_ptr_next;
    end
  end

  always_ff @(posedge wr_clk) begin
    rd_ptr_seen <= rd_ptr_shown;
  end

  assign wr_full = (wr_ptr - rd_ptr_seen) == FULL_DIFF;

  // read side
  assign rd_ptr_next = rd_flush ? '0 : rd_ptr + PTR_W'(rd_pop);

  always_ff @(posedge rd_clk) begin
    rd_ptr <= rd_ptr_next;
  end

  if (RD_SHOWS_POINTER) begin : g_rd_direct
    assign rd_ptr_shown = rd_ptr;
  end else begin : g_rd_publish
    always_ff @(posedge rd_clk) begin
      if (rd_publish)
        rd_ptr_shown <= rd_ptr_next;
    end
  end

  always_ff @(posedge rd_clk) begin
    wr_ptr_seen <= wr_ptr_shown;
  end

  assign rd_valid = rd_ptr != wr_ptr_seen;

  // storage, written in the write domain and read show-ahead
  if (DEPTH == 1) begin : g_single
    always_ff @(posedge wr_clk) begin
      if (wr_push)
        storage[0] <= wr_data;
    end

    assign rd_data = storage[0];
  end else begin : g_array
    always_ff @(posedge wr_clk) begin
      if (wr_push)
        storage[wr_ptr[PTR_W-2:0]] <= wr_data;
    end

    assign rd_data = storage[rd_ptr[PTR_W-2:0]];
  end

  // usage errors
  always @(posedge wr_clk) begin
    if (!wr_flush)
      push_when_full: assert (!(wr_push && wr_full));
    if (WR_SHOWS_POINTER)
      wr_publish_high: assert (wr_publish);
  end

  always @(posedge rd_clk) begin
    if (!rd_flush)
      pop_when_empty: assert (!(rd_pop && !rd_valid));
    if (RD_SHOWS_POINTER)
      rd_publish_high: assert (rd_publish);
  end

endmodule
