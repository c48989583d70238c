`timescale 1ns/1ps

// Response port: drives rsp_tready, checks each response against the reads in order
module dtm_tb_response
  import dtm_tb_pkg::*;
(
  input  logic        clk_800,
  input  logic        rst_200_n,
  input  logic        rsp_tvalid,
  output logic        rsp_tready,
  input  logic        rsp_tlast,
  input  logic [31:0] rsp_tdata
);

  bit held;
  bit [32:0] held_beat;
  bit open;
  int open_epoch;
  bit open_in_reset;
  int all_resets_seen;
  bit [31:0] header;

  initial rsp_tready = 0;

  function automatic void response_done(bit [31:0] data);
    read_t read;
    if (read_queue.size() == 0) begin
      check("configuration responses", open_epoch != reset_epoch,
            $sformatf("response %08h %08h without a read", header, data));
      return;
    end
    read = read_queue.pop_front();
    check(read.name, header == {read.unknown ? 16'h00EE : 16'h0001, 16'(read.addr)},
          $sformatf("read of %04h: header %08h", read.addr, header));
    if (read.check)
      check(read.name, data <= read.data && data + read.tolerance >= read.data,
            $sformatf("read of %04h: %0d (%08h), expected %0d%s", read.addr, data, data,
                      read.data, read.tolerance > 0 ? $sformatf(" less at most %0d", read.tolerance) : ""));
    last_read_data = data;
    responses++;
  endfunction

  function automatic void sample();
    bit transfer;
    if (!rst_200_n)
      check("R5 rsp_tvalid low in rst_200_n", !rsp_tvalid, "rsp_tvalid high while rst_200_n is low");
    if (held && rst_200_n)
      check("AXI4-Stream valid held until ready", rsp_tvalid && {rsp_tlast, rsp_tdata} == held_beat,
            "response beat withdrawn or changed before rsp_tready");
    transfer = rsp_tvalid && rsp_tready;
    held = rsp_tvalid && !rsp_tready && rst_200_n;
    held_beat = {rsp_tlast, rsp_tdata};
    if (!transfer || !rst_200_n)
      return;
    response_beats++;
    if (!open) begin
      check("R5 no response starts in reset", !ports_closed(), "response starts while flushed");
      check("configuration responses", !rsp_tlast, $sformatf("one-beat response %08h", rsp_tdata));
      header = rsp_tdata;
      open = !rsp_tlast;
      open_epoch = reset_epoch;
      open_in_reset = reset_window;
      return;
    end
    open = 0;

    // after the flush has cleared the reads, this is the held beat or the closing beat
    if ((open_epoch != reset_epoch || open_in_reset) && edge_count >= reset_fall_edge + RESET_REACTION) begin
      check("R5 response closed after reset", rsp_tlast, "open response not closed by rsp_tlast");
      return;
    end
    check("configuration responses", rsp_tlast, "second response beat without rsp_tlast");
    response_done(rsp_tdata);
  endfunction

  function automatic void drive();
    case (response_ready_mode)
      READY_ALWAYS: rsp_tready = 1;
      READY_NEVER: rsp_tready = 0;
      READY_RANDOM: rsp_tready = chance(response_ready_percent);
      READY_ONE_BEAT: rsp_tready = response_beats == response_beats_mark;
      default: rsp_tready = 1;
    endcase
  endfunction

  always @(negedge clk_800) begin
    longint next;
    next = edge_count + 1;

    // a reset of all three domains clears the open-packet state
    if (all_reset_count != all_resets_seen) begin
      all_resets_seen = all_reset_count;
      open = 0;
    end
    if (edge_200(next))
      sample();
    else if (edge_200(next - 1))
      drive();
  end

endmodule
