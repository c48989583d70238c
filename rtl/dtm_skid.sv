// Skid buffer and port register of one egress stream. in_ready is a
// register computed from the occupancy, so tready never reaches the engine
// combinationally. A beat passes straight into the port register when the
// buffer is empty.
module dtm_skid #(
  parameter int DEPTH = 2,
  parameter int WIDTH = 84
) (
  input  logic             clk,
  input  logic             flush,
  input  logic             drop,
  input  logic             hold,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             empty,
  output logic [3:0]       held,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  localparam int INDEX_W = (DEPTH > 4) ? 3 : (DEPTH > 2) ? 2 : 1;
  localparam logic [INDEX_W-1:0] LAST_INDEX = INDEX_W'(DEPTH - 1);
  localparam logic [3:0] FULL_COUNT = 4'(DEPTH);

  logic [WIDTH-1:0]   storage [DEPTH];
  logic [INDEX_W-1:0] rd_index;
  logic [INDEX_W-1:0] wr_index;
  logic [3:0]         count;
  logic [3:0]         count_next;
  logic               load;
  logic               from_buffer;
  logic               buffer_push;
  logic               buffer_pop;

  assign empty = count == 4'd0;
  assign held = count + 4'(out_valid);
  assign from_buffer = !empty;
  assign load = !hold && (!out_valid || out_ready) && (from_buffer || in_valid);
  assign buffer_pop = load && from_buffer;
  assign buffer_push = in_valid && !(load && !from_buffer);

  // port register
  always_ff @(posedge clk) begin
    if (drop)
      out_valid <= 1'b0;
    else if (load)
      out_valid <= 1'b1;
    else if (out_ready)
      out_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (load)
      out_data <= from_buffer ? storage[rd_index] : in_data;
  end

  // buffer
  always_ff @(posedge clk) begin
    if (buffer_push)
      storage[wr_index] <= in_data;
  end

  always_comb begin
    count_next = count;
    if (buffer_push && !buffer_pop)
      count_next = count + 4'd1;
    else if (buffer_pop && !buffer_push)
      count_next = count - 4'd1;
  end

  always_ff @(posedge clk) begin
    if (flush || drop) begin
      count <= 4'd0;
      rd_index <= '0;
      wr_index <= '0;
      in_ready <= 1'b1;
    end else begin
      count <= count_next;
      in_ready <= count_next < FULL_COUNT;
      if (buffer_pop)
        rd_index <= (rd_index == LAST_INDEX) ? '0 : rd_index + 1'b1;
      if (buffer_push)
        wr_index <= (wr_index == LAST_INDEX) ? '0 : wr_index + 1'b1;
    end
  end

  always @(posedge clk) begin
    if (!flush && !drop)
      push_when_full: assert (!(buffer_push && count == FULL_COUNT));
  end

endmodule
