// Descriptor queue of one wavelength, written at 800 MHz and read at 200 MHz.
// The words sit in a two-clock 64x64 register file, and 7-bit Gray pointers
// cross between the clocks as in "Regarding asynchronous FIFO design, you must
// understand these 7 points" (sections 2 to 5) and the FPGA FIFO overview
// ("The asynchronous FIFO"). The read pointer passes two synchronizer stages
// as those documents describe. The write pointer, whose delay every frame's
// first beat waits for, passes one register, which is enough because the
// clocks are related and the path is timed.
module dtm_queue
  import dtm_pkg::*;
(
  input  logic               wclk,
  input  logic               wpublish,
  input  logic               wflush,
  input  logic               push,
  input  logic [QWORD_W-1:0] wdata,
  output logic               almost_full,
  output logic               wr_empty,
  input  logic               rclk,
  input  logic               rflush,
  input  logic               pop,
  output logic               rd_valid,
  output logic [QWORD_W-1:0] rdata
);

  localparam int PTR_W = 7;

  function automatic logic [PTR_W-1:0] to_gray(input logic [PTR_W-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [PTR_W-1:0] from_gray(input logic [PTR_W-1:0] code);
    logic [PTR_W-1:0] value;
    value[PTR_W-1] = code[PTR_W-1];
    for (int i = PTR_W - 2; i >= 0; i--)
      value[i] = value[i+1] ^ code[i];
    return value;
  endfunction

  // write side
  logic [PTR_W-1:0] wr_ptr;
  logic [PTR_W-1:0] wr_gray;
  logic [PTR_W-1:0] wr_gray_shown;
  logic [PTR_W-1:0] rd_gray_wside;
  logic [PTR_W-1:0] rd_ptr_wside;
  logic [PTR_W-1:0] wr_used;
  logic             full;

  always_ff @(posedge wclk) begin
    if (wflush) begin
      wr_ptr <= '0;
      wr_gray <= '0;
    end else if (push) begin
      wr_ptr <= wr_ptr + 1'b1;
      wr_gray <= to_gray(wr_ptr + 1'b1);
    end
  end

  // The synchronizer sees the Gray pointer only as it stood before a clk_200
  // edge, in simulation as in the chip, so the pointer it reads changes only
  // on clk_800 edges where clk_200 does not rise.
  always_ff @(posedge wclk) begin
    if (wpublish) begin
      if (wflush)
        wr_gray_shown <= '0;
      else if (push)
        wr_gray_shown <= to_gray(wr_ptr + 1'b1);
      else
        wr_gray_shown <= wr_gray;
    end
  end

  // The decoded read pointer lags the synchronizer by one more cycle, which
  // only makes almost_full more cautious.
  always_ff @(posedge wclk) begin
    rd_ptr_wside <= from_gray(rd_gray_wside);
  end

  assign wr_used = wr_ptr - rd_ptr_wside;
  assign almost_full = wr_used >= PTR_W'(QUEUE_ALMOST_FULL);
  assign wr_empty = wr_gray == rd_gray_wside;
  assign full = wr_gray == {~rd_gray_wside[PTR_W-1:PTR_W-2], rd_gray_wside[PTR_W-3:0]};

  // pointer crossings
  logic [PTR_W-1:0] rd_gray;
  logic [PTR_W-1:0] wr_gray_rside;

  always_ff @(posedge rclk) begin
    wr_gray_rside <= wr_gray_shown;
  end

  dtm_sync #(.WIDTH(PTR_W)) u_rd_sync (
    .clk (wclk),
    .d   (rd_gray),
    .q   (rd_gray_wside)
  );

  // read side, the head word waits in the macro's output register
  logic [PTR_W-1:0] rd_ptr;
  logic [PTR_W-1:0] rd_next;
  logic [PTR_W-1:0] wr_ptr_rside;
  logic             head_valid;
  logic             fetch;
  logic [5:0]       fetch_addr;

  assign wr_ptr_rside = from_gray(wr_gray_rside);
  assign rd_next = rd_ptr + 1'b1;

  // on a pop the word after the head is fetched
  logic [PTR_W-1:0] fetch_ptr;

  assign fetch_ptr = pop ? rd_next : rd_ptr;
  assign fetch = (pop || !head_valid) && fetch_ptr != wr_ptr_rside;
  assign fetch_addr = fetch_ptr[5:0];

  always_ff @(posedge rclk) begin
    if (rflush) begin
      rd_ptr <= '0;
      rd_gray <= '0;
    end else if (pop) begin
      rd_ptr <= rd_next;
      rd_gray <= to_gray(rd_next);
    end
  end

  always_ff @(posedge rclk) begin
    if (rflush)
      head_valid <= 1'b0;
    else if (fetch)
      head_valid <= 1'b1;
    else if (pop)
      head_valid <= 1'b0;
  end

  assign rd_valid = head_valid;

  // storage
  dtm_regfile_64x64 u_regfile (
    .wclk      (wclk),
    .wen_in    (push),
    .waddr_in  (wr_ptr[5:0]),
    .wdata_in  (wdata),
    .wmask_in  ({QWORD_W{1'b1}}),
    .rclk      (rclk),
    .ren_in    (fetch),
    .raddr_in  (fetch_addr),
    .rdata_out (rdata)
  );

  // the almost-full margin must keep every push away from full
  always @(posedge wclk) begin
    if (!wflush)
      push_when_full: assert (!(push && full));
  end

  always @(posedge rclk) begin
    if (!rflush)
      pop_when_empty: assert (!(pop && !head_valid));
  end

endmodule
