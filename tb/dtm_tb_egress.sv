`timescale 1ns/1ps

// Egress framer of one wavelength: drives tready, checks the stream and every frame
module dtm_tb_egress
  import dtm_tb_pkg::*;
#(
  parameter int WL = 0
) (
  input  logic        clk_800,
  input  logic        tvalid,
  output logic        tready,
  input  logic        tlast,
  input  logic [10:0] tuser,
  input  logic [7:0]  tkeep,
  input  logic [63:0] tdata
);

  // stream state
  bit held;
  bit [83:0] held_beat;
  bit last_transfer;
  bit last_valid;
  real valid_since;
  int pattern;

  // last beat taken at the previous clk_200 edge
  bit ended;
  int unsigned ended_serial;
  int ended_beats;

  // frame in progress
  bit open;
  bit known;
  int unsigned serial;
  int beat;
  int beats;
  int open_epoch;
  bit open_in_reset;
  frame_t f;

  initial tready = 0;

  function automatic bit [7:0] last_keep(int length);
    int bytes;
    bytes = length % 8 == 0 ? 8 : length % 8;
    return 8'((1 << bytes) - 1);
  endfunction

  function automatic bit closing_beat();
    return tlast && tuser == 11'h400 && tkeep == 8'h01 && tdata == 64'd0;
  endfunction

  // a beat offered by the time the port closed may stay until the framer takes it
  function automatic bit offered_before_close();
    return !reset_has_200 && valid_since <= reset_fall_time + CLOSE_NS;
  endfunction

  function automatic void first_beat(real now);
    string name;
    name = "scoreboard";
    serial = tdata[31:0];
    open = 1;
    beat = 0;
    open_epoch = reset_epoch;
    open_in_reset = reset_window;
    known = frames.exists(serial);
    check("R5 no frame starts in reset", !ports_closed_at(now) || offered_before_close(),
          $sformatf("wl %0d starts frame %0d %0.2f ns after the first reset pin fell", WL, serial,
                    now - reset_fall_time));
    if (!known) begin
      check(name, 0, $sformatf("wl %0d: a frame with unknown serial %08h, tuser %03h", WL,
                                serial, tuser));
      return;
    end
    f = frames[serial];
    if (f.state == FS_WAIVED) begin
      known = 0;
      return;
    end

    // A first beat offered before the ports closed stays until the framer
    // takes it, so its frame leaves although this flush has voided it. The
    // frame has met the reset even when the framer takes that beat only
    // after the flush, so the closing beat may follow.
    if (f.state == FS_VOID && f.flush_epoch == reset_epoch && offered_before_close()) begin
      f.state = FS_SENT;
      open_in_reset = 1;
    end

    check(name, f.state == FS_INGRESS || f.state == FS_SENT,
          $sformatf("wl %0d: frame %0d leaves in state %0d (4 left before, 5 flushed, 6 bad length)",
                    WL, serial, f.state));
    check(name, tuser[9:0] == f.onu[9:0],
          $sformatf("wl %0d: frame %0d has ONU %0d in tuser, sent for %0d", WL, serial,
                    tuser[9:0], f.onu));
    check("wavelength in the ONU's set", f.allowed[WL],
          $sformatf("frame %0d of ONU %0d leaves on wl %0d, set %08b", serial, f.onu, WL,
                    f.allowed));
    if (last_serial_on.exists(f.onu * 8 + WL))
      check("per-ONU order on a wavelength", last_serial_on[f.onu * 8 + WL] < serial,
            $sformatf("wl %0d: frame %0d of ONU %0d after frame %0d", WL, serial, f.onu,
                      last_serial_on[f.onu * 8 + WL]));
    last_serial_on[f.onu * 8 + WL] = serial;
    frames[serial].state = FS_LEAVING;
    frames[serial].wl = WL;
    frames[serial].time_out = valid_since;
    beats = (f.length + 7) / 8;
    if (f.probe) begin
      real latency;
      latency = valid_since - f.time_in;
      probes_seen++;
      if (latency > worst_first_beat_ns)
        worst_first_beat_ns = latency;
      check(f.behind_reads ? "R7 first beat within 60 ns behind configuration reads"
            : f.behind_drops ? "R7 first beat within 60 ns behind dropped frames" : "R7 first beat within 60 ns",
            latency <= LATENCY_NS,
            $sformatf("frame %0d on idle wl %0d: first beat valid %0.2f ns after entry",
                      serial, WL, latency));
    end
    if (f.idle_block) begin
      real latency;
      latency = valid_since - f.time_in;
      idle_block_seen++;
      if (latency > worst_idle_block_ns)
        worst_idle_block_ns = latency;
      check("first beat within 45 ns on an idle block", latency <= IDLE_BLOCK_NS,
            $sformatf("frame %0d on wl %0d of an idle block: first beat valid %0.2f ns after entry",
                      serial, WL, latency));
    end
  endfunction

  // a frame that meets a reset may be cut and closed by one marked beat
  function automatic bit met_reset();
    return open_epoch != reset_epoch || open_in_reset || reset_window;
  endfunction

  function automatic void frame_beat(real now);
    string name;
    bit [7:0] keep;
    bit last;
    name = "scoreboard";

    if (met_reset() && closing_beat()) begin
      check("R5 closing beat after the flush", !ports_closed_at(now) || offered_before_close(),
            $sformatf("wl %0d: closing beat %0.2f ns after the first reset pin fell, before the flush end",
                      WL, now - reset_fall_time));
      if (known)
        frames[serial].state = FS_VOID;
      if (known)
        release_cells(serial);
      open = 0;
      return;
    end
    if (!known) begin
      if (tlast)
        open = 0;
      return;
    end

    last = beat == beats - 1;
    keep = last ? last_keep(f.length) : 8'hFF;
    check(name, tuser[9:0] == f.onu[9:0],
          $sformatf("wl %0d frame %0d beat %0d: tuser ONU %0d, expected %0d", WL, serial, beat,
                    tuser[9:0], f.onu));
    if (!last)
      check("tuser[10] on the last beat of aborted frames", !tuser[10],
            $sformatf("wl %0d frame %0d beat %0d of %0d: tuser[10] set before the last beat", WL,
                      serial, beat, beats));
    check(name, tkeep == keep,
          $sformatf("wl %0d frame %0d (%0d bytes) beat %0d: tkeep %02h, expected %02h", WL,
                    serial, f.length, beat, tkeep, keep));
    check(name, tlast == last,
          $sformatf("wl %0d frame %0d (%0d bytes) beat %0d of %0d: tlast %0d", WL, serial,
                    f.length, beat, beats, tlast));
    for (int k = 0; k < 8; k++) begin
      int index;
      bit [7:0] want;
      index = 8 * beat + k;
      want = index < data_bytes(f) ? frame_byte(serial, index) : 8'h00;
      if (keep[k] && tdata[8 * k +: 8] != want) begin
        check(name, 0, $sformatf("wl %0d frame %0d byte %0d: %02h, expected %02h", WL, serial,
                                  index, tdata[8 * k +: 8], want));
        break;
      end
    end
    if (tlast || last) begin
      check("tuser[10] on the last beat of aborted frames", aborted(f) || met_reset() || !tuser[10],
            $sformatf("wl %0d frame %0d: tuser[10] on the last beat of a frame without error", WL,
                      serial));
      check("tuser[10] on the last beat of aborted frames", !aborted(f) || met_reset() || tuser[10],
            $sformatf("wl %0d frame %0d: last beat without tuser[10] after an early or late tlast",
                      WL, serial));
      frames[serial].state = FS_LEFT;
      observed[WL].push_back(serial);
      release_cells(serial);
      open = !tlast;
      known = 0;
    end
    beat++;
  endfunction

  function automatic void sample(longint e);
    bit transfer;
    bit waiting;
    bit in_200_reset;
    bit [83:0] now_beat;
    real now;
    now = edge_time(e);
    now_beat = {tlast, tuser, tkeep, tdata};

    // port rules: valid low from 20 ns into rst_200_n until the flush ends, a valid
    // beat stays until taken unless rst_200_n takes it back
    in_200_reset = ports_closed_at(now) && reset_has_200;
    if (in_200_reset)
      check("R5 egress tvalid low in rst_200_n", !tvalid,
            $sformatf("eg%0d_tvalid high %0.2f ns after rst_200_n fell", WL, now - reset_fall_time));
    if (held && !(reset_window && reset_has_200))
      check("AXI4-Stream valid held until ready", tvalid && now_beat == held_beat,
            $sformatf("eg%0d: beat withdrawn or changed before tready", WL));

    // back to back: with tready held high, a frame that waits starts in the
    // cycle after the last beat of the frame ahead of it
    if (gap_check && ended && tready && ready_mode[WL] == READY_ALWAYS && wavelength_waiting(WL, now))
      check("no idle cycle between back-to-back frames", tvalid,
            $sformatf("wl %0d: tvalid low in the cycle after the last beat of frame %0d (%0d beats), frame %0d waiting for %0.1f ns",
                      WL, ended_serial, ended_beats, wl_queue[WL][0], now - frames[wl_queue[WL][0]].time_in));

    if (tvalid && (!last_valid || last_transfer))
      valid_since = now - 4.0 * period_ns;
    transfer = tvalid && tready;
    if (transfer)
      digest_beat(WL, e, now_beat);
    ended = transfer && tlast;
    ended_serial = serial;
    ended_beats = beats;
    held = tvalid && !tready;
    held_beat = now_beat;
    last_valid = tvalid;
    last_transfer = transfer;
    egress_valid[WL] = tvalid;

    // line rate: ready cycles while a frame of this wavelength waits or is in progress
    if (measure && measure_mask[WL] && tready) begin
      waiting = open || wavelength_waiting(WL, now);
      if (waiting) begin
        rate_ready_cycles[WL]++;
        if (transfer)
          rate_beats[WL]++;
        else if (open)
          lost_ready_cycle(WL, now, serial, beat);
        else
          lost_ready_cycle(WL, now, wl_queue[WL][0], 0);
      end
    end

    if (monitor_off[WL]) begin
      open = 0;
      known = 0;
      return;
    end

    // a beat offered in reset has been flagged above and is not a transfer
    if (!transfer || in_200_reset)
      return;
    if (!open) begin
      check("scoreboard", !closing_beat(), $sformatf("wl %0d: closing beat without an open frame", WL));
      first_beat(now);
      if (!open)
        return;
    end
    frame_beat(now);
  endfunction

  function automatic void drive();
    case (ready_mode[WL])
      READY_ALWAYS: tready = 1;
      READY_NEVER: tready = 0;
      READY_RANDOM: tready = chance(ready_percent[WL]);
      READY_LINE: begin
        pattern = (pattern + 1) % 9;
        tready = pattern != WL % 9 && pattern != (WL + 4) % 9;
      end
      default: tready = 1;
    endcase
  endfunction

  // an all-domain reset clears the block's open-frame bit, so no closing beat follows
  int all_resets_seen;

  always @(negedge clk_800) begin
    longint next;
    next = edge_count + 1;
    if (all_reset_count != all_resets_seen) begin
      all_resets_seen = all_reset_count;
      if (open && known)
        frames[serial].state = FS_VOID;
      open = 0;
      known = 0;
    end
    if (edge_200(next))
      sample(next);
    else if (edge_200(next - 1))
      drive();
  end

endmodule
