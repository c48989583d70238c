`timescale 1ns/1ps

// Ingress driver: sends queued frames and configuration packets, checks in_tready
module dtm_tb_ingress
  import dtm_tb_pkg::*;
(
  input  logic         clk_800,
  input  logic         in_tready,
  output logic         in_tvalid,
  output logic         in_tlast,
  output logic [21:0]  in_tuser,
  output logic [255:0] in_tdata
);

  packet_t packet;
  bit active;
  int beat;
  int beats;
  int gap_left;
  int pause_left;
  bit moved_any;
  bit taken;
  int packet_epoch;
  int packet_all_resets;
  command_t commands[$];

  initial begin
    in_tvalid = 0;
    in_tlast = 0;
    in_tuser = '0;
    in_tdata = '0;
  end

  function automatic bit [255:0] junk();
    bit [255:0] value;
    for (int k = 0; k < 8; k++)
      value[32 * k +: 32] = random32();
    return value;
  endfunction

  function automatic void frame_beat();
    frame_t f;
    bit [255:0] data;
    int limit;
    f = frames[packet.serial];
    limit = f.ending == END_EARLY ? data_bytes(f) : f.length;
    data = junk();
    for (int k = 0; k < 32; k++)
      if (32 * beat + k < limit)
        data[8 * k +: 8] = frame_byte(f.serial, 32 * beat + k);
    in_tdata = data;
    in_tuser = beat == 0 ? {1'b0, f.length[10:0], f.onu[9:0]} : random32();
    in_tlast = beat == beats - 1;
  endfunction

  function automatic void config_beat();
    bit [255:0] data;
    data = junk();
    data[49:0] = commands[beat].word;
    in_tdata = data;
    in_tuser = beat == 0 ? {1'b1, 21'(random32())} : random32();
    in_tlast = beat == beats - 1;
  endfunction

  function automatic void start_packet();
    packet = ingress_queue.pop_front();
    active = 1;
    beat = 0;
    moved_any = 0;
    gap_left = packet.gap;
    pause_left = 0;
    commands.delete();
    if (packet.kind == PK_FRAME) begin
      beats = ingress_beats(frames[packet.serial]);
    end else begin
      beats = packet.commands;
      for (int k = 0; k < packet.commands; k++)
        commands.push_back(command_queue.pop_front());
    end
  endfunction

  // A reset of all three domains clears the block's open-packet state when the
  // port closes, so we give up a packet that was partly taken and start the next
  // one clean.
  function automatic void abandon_packet();
    if (packet.kind == PK_FRAME && frames[packet.serial].state <= FS_SENT)
      frames[packet.serial].state = FS_VOID;
    packets_done[packet.ticket] = 1;
    active = 0;
    in_tvalid = 0;
    ingress_open = 0;
  endfunction

  function automatic void drive();
    if (taken) begin
      in_tvalid = 0;
      taken = 0;
    end
    if (active && moved_any && all_reset_count != packet_all_resets)
      abandon_packet();
    if (in_tvalid)
      return;
    if (!active && ingress_queue.size() > 0)
      start_packet();
    if (!active)
      return;
    if (gap_left > 0) begin
      gap_left--;
      return;
    end
    if (beat > 0 && beat == packet.pause_beat && packet.pause_cycles > 0) begin
      packet.pause_beat = -1;
      pause_left = packet.pause_cycles;
    end
    if (beat > 0 && packet.pause_percent > 0 && chance(packet.pause_percent))
      pause_left = pause_left + 1;
    if (pause_left > 0) begin
      pause_left--;
      return;
    end
    if (packet.kind == PK_FRAME)
      frame_beat();
    else
      config_beat();
    in_tvalid = 1;
  endfunction

  function automatic void sample(longint e);
    bit moved;
    bit room;
    real now;
    now = edge_time(e);

    // port rules: closed from 20 ns after the first pin falls until the flush ends
    if (ports_closed_at(now))
      check("R5 in_tready low in reset", !in_tready, reset_pins != 3'b111
            ? $sformatf("in_tready high %0.2f ns after the first reset pin fell", now - reset_fall_time)
            : $sformatf("in_tready high %0.2f ns after the last reset pin rose, before the flush end",
                        now - reset_rise_time));
    if (reopen_pending && !reset_window) begin
      reopen_pending = 0;
      check("R5 flush ends 31 to 36 ns after reset", in_tready,
            $sformatf("in_tready still low after %0.2f ns, the clk_200 edge %0.2f ns after the last reset pin rose",
                      flush_end_time, flush_end_time - reset_rise_time));
    end
    if (ingress_open && !reset_window)
      check("in_tready falls only between packets", in_tready || packet.kind == PK_CONFIG,
            $sformatf("in_tready low inside frame %0d, before beat %0d of %0d", packet.serial, beat,
                      beats));

    // a beat offered while the port must be closed has been flagged above and does not move
    moved = in_tvalid && in_tready && !ports_closed_at(now);
    if (in_tvalid && !in_tready && beat == 0 && packet.kind == PK_FRAME && !reset_window)
      first_beat_waits++;

    // ingress rate: a beat counts while the buffer has room for the frame offered
    if (measure && in_tvalid && packet.kind == PK_FRAME) begin
      room = beat > 0 || cells_in_use + cells_of(frames[packet.serial].length) <= CELLS;
      if (room) begin
        ingress_room_cycles++;
        if (moved)
          ingress_room_beats++;
      end
    end

    if (!moved)
      return;
    taken = 1;
    moved_any = 1;
    if (beat == 0) begin
      packet_epoch = reset_epoch;
      packet_all_resets = all_reset_count;
    end
    ingress_open = !in_tlast;
    if (packet.kind == PK_FRAME) begin
      if (beat == 0)
        frame_accepted(packet.serial, now);
      frames[packet.serial].beats_in++;
      if (in_tlast && frames[packet.serial].state == FS_INGRESS)
        frames[packet.serial].state = FS_SENT;
    end else if (commands[beat].is_read && (packet_epoch == reset_epoch
                                            || (reset_window && !reset_closed && packet_epoch == reset_epoch - 1))) begin
      read_queue.push_back(commands[beat].read);
    end
    if (in_tlast) begin
      active = 0;
      packets_done[packet.ticket] = 1;
    end else
      beat++;
  endfunction

  always @(negedge clk_800) begin
    longint next;
    next = edge_count + 1;
    if (edge_400(next))
      sample(next);
    else if (edge_400(next - 1))
      drive();
    ingress_busy = active || (in_tvalid && !taken);
  end

endmodule
