`timescale 1ns/1ps

// Response port: drives rsp_tready, checks each response against the reads in order
module dtm_tb_response
  import dtm_tb_pkg::*;
(
  input  logic        clk_800,
  input  logic        rsp_tvalid,
  output logic        rsp_tready,
  input  logic        rsp_tlast,
  input  logic [31:0] rsp_tdata
);

  bit held;
  bit [32:0] held_beat;
  bit last_valid;
  bit last_transfer;
  real valid_since;
  bit open;
  int open_epoch;
  bit open_in_reset;
  int all_resets_seen;
  bit [31:0] header;

  initial rsp_tready = 0;

  // a beat offered by the time the port closed may stay until it is taken
  function automatic bit offered_before_close();
    return !reset_has_200 && valid_since <= reset_fall_time + CLOSE_NS;
  endfunction

  function automatic bit [31:0] header_of(read_t read);
    return {read.unknown ? 16'h00EE : 16'h0001, 16'(read.addr)};
  endfunction

  function automatic void response_done(bit [31:0] data);
    read_t read;
    if (stale_responses_allowed && (read_queue.size() == 0 || header != header_of(read_queue[0]))) begin
      stale_responses++;
      return;
    end
    if (read_queue.size() == 0) begin
      check("configuration responses", open_epoch != reset_epoch,
            $sformatf("response %08h %08h without a read", header, data));
      return;
    end
    read = read_queue.pop_front();
    check(read.name, header == header_of(read),
          $sformatf("read of %04h: header %08h", read.addr, header));
    if (read.check && read.either)
      check(read.name, data == read.data || data == read.other,
            $sformatf("read of %04h: %08h, expected %08h or %08h", read.addr, data, read.data, read.other));
    else if (read.check)
      check(read.name, data <= read.data && data + read.tolerance >= read.data,
            $sformatf("read of %04h: %0d (%08h), expected %0d%s", read.addr, data, data,
                      read.data, read.tolerance > 0 ? $sformatf(" less at most %0d", read.tolerance) : ""));
    last_read_data = data;
    responses++;
  endfunction

  function automatic void sample(longint e);
    bit transfer;
    bit in_200_reset;
    real now;
    now = edge_time(e);
    in_200_reset = ports_closed_at(now) && reset_has_200;
    if (in_200_reset)
      check("R5 rsp_tvalid low in rst_200_n", !rsp_tvalid,
            $sformatf("rsp_tvalid high %0.2f ns after rst_200_n fell", now - reset_fall_time));
    if (held && !(reset_window && reset_has_200))
      check("AXI4-Stream valid held until ready", rsp_tvalid && {rsp_tlast, rsp_tdata} == held_beat,
            "response beat withdrawn or changed before rsp_tready");
    if (rsp_tvalid && (!last_valid || last_transfer))
      valid_since = now - 4.0 * period_ns;
    transfer = rsp_tvalid && rsp_tready;
    if (transfer)
      digest_beat(RESPONSE_PORT, e, {51'd0, rsp_tlast, rsp_tdata});
    held = rsp_tvalid && !rsp_tready;
    held_beat = {rsp_tlast, rsp_tdata};
    last_valid = rsp_tvalid;
    last_transfer = transfer;
    if (!transfer || in_200_reset)
      return;
    response_beats++;
    if (!open) begin
      check("R5 no response starts in reset", !ports_closed_at(now) || offered_before_close(),
            $sformatf("response starts %0.2f ns after the first reset pin fell", now - reset_fall_time));
      check("configuration responses", !rsp_tlast, $sformatf("one-beat response %08h", rsp_tdata));
      header = rsp_tdata;
      open = !rsp_tlast;
      open_epoch = reset_epoch;
      open_in_reset = reset_window;
      return;
    end
    open = 0;

    // after the flush has cleared the reads, this is the held beat or the closing beat
    if ((open_epoch != reset_epoch || open_in_reset) && reset_closed) begin
      check("R5 response closed after reset", rsp_tlast, "open response not closed by rsp_tlast");
      if (ports_closed_at(now))
        check("R5 closing beat after the flush", offered_before_close(),
              $sformatf("response closing beat %0.2f ns after the first reset pin fell, before the flush end",
                        now - reset_fall_time));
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
      sample(next);
    else if (edge_200(next - 1))
      drive();
  end

endmodule
