`timescale 1ns/1ps

// Test sequences of the Waterton-DTM testbench, chosen by +test=NAME
module dtm_tb_tests
  import dtm_tb_pkg::*;
(
  input  logic        clk_800,
  input  logic        in_tready,
  output logic        rst_800_n,
  output logic        rst_400_n,
  output logic        rst_200_n,
  output logic        align,
  output logic        frame_tick,
  output logic        scan_mode,
  output logic        scan_en,
  output logic [15:0] scan_in
);

  // case file opcodes, as model/dtm_cases.py writes them
  localparam int OP_FRAME = 'h01;
  localparam int OP_WRITE = 'h02;
  localparam int OP_READ = 'h03;
  localparam int OP_TICK = 'h04;
  localparam int OP_QUIET = 'h05;
  localparam int OP_STALL = 'h06;
  localparam int OP_EXPECT = 'h07;
  localparam int OP_CHECK = 'h09;
  localparam int OP_BEGIN = 'h0B;
  localparam int OP_END_PACKET = 'h0C;
  localparam int OP_COMMAND = 'h0E;
  localparam int OP_POLL = 'h0F;
  localparam int OP_PAUSE = 'h10;
  localparam int OP_TICK_AFTER = 'h11;
  localparam int OP_RESET = 'h12;
  localparam int OP_END = 'hFF;

  // length mixes of the generator
  localparam int MIX = 0;
  localparam int FIXED = 1;
  localparam int SMALL = 2;
  localparam int LARGE = 3;
  localparam int SHORT = 4;
  localparam int NINE_BEATS = 5;
  localparam int NINE_OR_FULL = 6;

  string test;
  int seed;
  bit [31:0] shadow[int];
  int population[$];
  int cell_limit[WAVELENGTHS];
  int frame_limit = 48;
  bit generator_stop;
  bit generator_running;
  bit ticker_stop;
  int drop_base;

  initial begin
    rst_800_n = 0;
    rst_400_n = 0;
    rst_200_n = 0;
    align = 0;
    frame_tick = 0;
    scan_mode = 0;
    scan_en = 0;
    scan_in = '0;
  end

  // timing

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk_800);
  endtask

  task automatic wait_ns(real time_ns);
    wait_cycles(int'(time_ns / period_ns + 0.5));
  endtask

  // the negedge after a clk_200 edge, where the bench drives clk_200 inputs
  task automatic to_slow_drive_point();
    do
      @(negedge clk_800);
    while (!edge_200(edge_count));
  endtask

  // quiet: nothing to send, no read open, no ready framer offered a beat for a while
  task automatic wait_quiet(int cycles = 32, real timeout_ns = 20000.0);
    int quiet;
    real start;
    quiet = 0;
    start = $realtime;
    while (quiet < cycles) begin
      bit busy;
      to_slow_drive_point();
      busy = !ingress_idle() || read_queue.size() > 0;
      for (int w = 0; w < WAVELENGTHS; w++)
        if (ready_mode[w] != READY_NEVER && egress_valid[w])
          busy = 1;
      quiet = busy ? 0 : quiet + 1;
      if ($realtime - start > timeout_ns) begin
        check("bench timeouts", 0, "the block did not go quiet");
        return;
      end
    end
  endtask

  task automatic wait_ingress_idle(real timeout_ns = 20000.0);
    real start;
    start = $realtime;
    while (!ingress_idle()) begin
      @(negedge clk_800);
      if ($realtime - start > timeout_ns) begin
        check("bench timeouts", 0, "ingress packets not taken");
        return;
      end
    end
  endtask

  // resets and align

  task automatic drive_resets(bit [2:0] pins);
    @(posedge clk_800);
    #(period_ns / 4.0);
    {rst_800_n, rst_400_n, rst_200_n} = pins;
    reset_pins_driven(pins);
  endtask

  // Pulls the pins in low (800, 400, 200 from the left) for length_ns, the
  // fall placed after the clk_800 edge at the given slot of a clk_200 period.
  task automatic reset_pulse(bit [2:0] low, real length_ns, int slot);
    do
      @(negedge clk_800);
    while (((edge_count + 1 - phase_origin) % 4 + 4) % 4 != slot);
    drive_resets(~low);
    wait_ns(length_ns);
    drive_resets(3'b111);
  endtask

  task automatic wait_ready(string name, real timeout_ns = 2000.0);
    real start;
    start = $realtime;
    while (!in_tready) begin
      @(negedge clk_800);
      if ($realtime - start > timeout_ns) begin
        check(name, 0, "in_tready did not rise after reset");
        return;
      end
    end
  endtask

  task automatic full_reset();
    reset_pulse(3'b111, 30.0, 0);
    wait_ready("reset");
  endtask

  // Align sampled high at edge E puts the divided rising edges at E+4+2k and E+4+4k.
  localparam int ALIGN_EDGES = 4;

  // align high around the target edge, called at the falling edge before it
  task automatic align_at(longint target);
    align = 1;
    phase_old_origin = phase_valid ? phase_origin : target + ALIGN_EDGES;
    phase_origin = target + ALIGN_EDGES;
    phase_from = target + ALIGN_EDGES;
    phase_valid = 1;
    @(negedge clk_800);
    align = 0;
  endtask

  task automatic align_pulse(int shift);
    longint target;
    do begin
      @(negedge clk_800);
      target = edge_count + 1;
    end while (phase_valid && ((target + ALIGN_EDGES - phase_origin - shift) % 4 + 4) % 4 != 0);
    align_at(target);
  endtask

  // first clk_800 edge from e on that is an edge of the divided clock, by the bench's account
  function automatic longint divided_edge_from(longint e, int ratio);
    for (int k = 0; k < 16; k++)
      if (on_phase(e + k, ratio))
        return e + k;
    return -1;
  endfunction

  task automatic tick();
    to_slow_drive_point();
    frame_tick = 1;
    to_slow_drive_point();
    frame_tick = 0;
  endtask

  task automatic ticker(real interval_ns);
    ticker_stop = 0;
    while (!ticker_stop) begin
      wait_ns(interval_ns);
      if (!ticker_stop)
        tick();
    end
  endtask

  // configuration

  command_t pending[$];

  function automatic void add_write(int addr, bit [31:0] data);
    command_t c;
    c.word = {2'b01, 16'(addr), data};
    c.is_read = 0;
    pending.push_back(c);
    if (addr < 1024)
      shadow[addr] = data;
  endfunction

  function automatic void add_read(int addr, bit [31:0] data, int tolerance, bit unknown, bit check_data,
                                   string name);
    command_t c;
    c.word = {2'b10, 16'(addr), 32'd0};
    c.is_read = 1;
    c.read.addr = addr;
    c.read.data = data;
    c.read.tolerance = tolerance;
    c.read.unknown = unknown;
    c.read.check = check_data;
    c.read.either = 0;
    c.read.other = 0;
    c.read.name = name;
    pending.push_back(c);
  endfunction

  // a read that may return either of two values
  function automatic void add_read_either(int addr, bit [31:0] data, bit [31:0] other, string name);
    add_read(addr, data, 0, 0, 1, name);
    pending[pending.size() - 1].read.either = 1;
    pending[pending.size() - 1].read.other = other;
  endfunction

  function automatic void add_command(bit [49:0] word);
    command_t c;
    c.word = word;
    c.is_read = 0;
    pending.push_back(c);
  endfunction

  int last_packet;

  function automatic void queue_packet(packet_t p, bit first = 0);
    p.ticket = ++packets_queued;
    last_packet = p.ticket;
    if (first)
      ingress_queue.push_front(p);
    else
      ingress_queue.push_back(p);
  endfunction

  task automatic wait_packet(int ticket, real timeout_ns = 20000.0);
    real start;
    start = $realtime;
    while (!packets_done.exists(ticket)) begin
      @(negedge clk_800);
      if ($realtime - start > timeout_ns) begin
        check("bench timeouts", 0, "a packet was not taken");
        return;
      end
    end
  endtask

  function automatic int send_packet(int gap = 0);
    packet_t p;
    int reads;
    reads = 0;
    p.kind = PK_CONFIG;
    p.commands = pending.size();
    p.gap = gap;
    p.pause_beat = -1;
    p.pause_cycles = 0;
    p.pause_percent = 0;
    foreach (pending[k]) begin
      command_queue.push_back(pending[k]);
      reads += pending[k].is_read;
    end
    pending.delete();
    queue_packet(p);
    return reads;
  endfunction

  task automatic wait_responses(int target, string name, real timeout_ns = 20000.0);
    real start;
    int epoch;
    start = $realtime;
    epoch = reset_epoch;
    while (responses < target && reset_epoch == epoch) begin
      @(negedge clk_800);
      if ($realtime - start > timeout_ns) begin
        check(name, 0, $sformatf("%0d read responses missing", target - responses));
        return;
      end
    end
  endtask

  task automatic write_reg(int addr, bit [31:0] data);
    add_write(addr, data);
    void'(send_packet());
    wait_packet(last_packet);
  endtask

  task automatic read_reg(int addr, output bit [31:0] data, input string name = "configuration responses");
    int target;
    add_read(addr, 0, 0, !known_address(addr), 0, name);
    target = responses + send_packet();
    wait_responses(target, name);
    data = last_read_data;
  endtask

  task automatic expect_reg(int addr, bit [31:0] data, string name, int tolerance = 0);
    int target;
    add_read(addr, data, tolerance, !known_address(addr), 1, name);
    target = responses + send_packet();
    wait_responses(target, name);
  endtask

  function automatic bit [7:0] allowed_of(int onu);
    bit [31:0] word;
    bit [7:0] mask;
    word = shadow.exists(onu) ? shadow[onu] : 32'd0;
    mask = 0;
    for (int i = 0; i <= word[13:12]; i++)
      mask[word[3 * i +: 3]] = 1;
    return mask;
  endfunction

  function automatic bit [31:0] entry(int wl0, int wl1 = -1, int wl2 = -1, int wl3 = -1,
                                      int state = 0, int timer = 0);
    bit [31:0] word;
    int count;
    count = wl3 >= 0 ? 3 : wl2 >= 0 ? 2 : wl1 >= 0 ? 1 : 0;
    word = 32'(wl0 & 7);
    if (wl1 >= 0) word |= 32'(wl1 & 7) << 3;
    if (wl2 >= 0) word |= 32'(wl2 & 7) << 6;
    if (wl3 >= 0) word |= 32'(wl3 & 7) << 9;
    word |= 32'(count) << 12;
    word |= 32'(state & 3) << 14;
    word |= 32'(timer & 'hFFFF) << 16;
    return word;
  endfunction

  task automatic map_onus(int onus[$], bit [31:0] words[$]);
    foreach (onus[k])
      add_write(onus[k], words[k]);
    void'(send_packet());
    wait_packet(last_packet);
  endtask

  // frames

  function automatic int unsigned new_frame(int onu, int length, int ending = END_NORMAL,
                                            int count = 0, int unsigned serial = 0);
    frame_t f;
    if (serial == 0)
      serial = next_serial++;
    else if (serial >= next_serial)
      next_serial = serial + 1;
    f.serial = serial;
    f.onu = onu;
    f.length = length;
    f.ending = ending;
    f.count = count;
    f.bad_length = length < 64 || length > 1518;
    f.allowed = allowed_of(onu);
    f.state = FS_QUEUED;
    f.wl = -1;
    f.beats_in = 0;
    f.epoch = reset_epoch;
    f.flush_epoch = 0;
    f.probe = 0;
    f.behind_reads = 0;
    f.behind_drops = 0;
    f.idle_block = 0;
    f.counted = 0;
    f.outstanding = 0;
    frames[serial] = f;
    return serial;
  endfunction

  function automatic void send_frame(int unsigned serial, int gap = 0, int pause_beat = -1,
                                     int pause_cycles = 0, int pause_percent = 0);
    packet_t p;
    p.kind = PK_FRAME;
    p.serial = serial;
    p.gap = gap;
    p.commands = 0;
    p.pause_beat = pause_beat;
    p.pause_cycles = pause_cycles;
    p.pause_percent = pause_percent;
    count_outstanding(serial);
    queue_packet(p);
  endfunction

  function automatic int unsigned frame(int onu, int length, int ending = END_NORMAL, int count = 0);
    int unsigned serial;
    serial = new_frame(onu, length, ending, count);
    send_frame(serial);
    return serial;
  endfunction

  function automatic int pick_length(int mix, int fixed_length);
    int roll;
    case (mix)
      FIXED: return fixed_length;
      SMALL: return random_range(64, 160);
      LARGE: return random_range(1000, 1518);
      SHORT: return random_range(64, 65);
      NINE_BEATS: return random_range(64, 72);
      NINE_OR_FULL: return chance(50) ? random_range(64, 72) : 1518;
      default: begin
        roll = random_range(0, 99);
        if (roll < 25) return 64;
        if (roll < 35) return random_range(65, 127);
        if (roll < 50) return 1518;
        return random_range(64, 1518);
      end
    endcase
  endfunction

  // Random frames for the ONUs of the population until stopped. Frames of
  // single-wavelength ONUs are paced so that the bench's own count of their
  // wavelength stays within cell_limit; bonded ONUs are not paced.
  task automatic generator(int mix, int fixed_length = 64, int error_percent = 0,
                           int pause_percent = 0);
    generator_stop = 0;
    generator_running = 1;
    while (!generator_stop) begin
      int onu;
      int length;
      int wl;
      int ending;
      int count;
      int unsigned serial;
      bit sent;
      @(negedge clk_800);
      if (ingress_queue.size() >= 2)
        continue;
      sent = 0;
      for (int attempt = 0; attempt < 4 && !sent; attempt++) begin
        onu = population[random_range(0, population.size() - 1)];
        length = pick_length(mix, fixed_length);
        if (single_wavelength(allowed_of(onu))) begin
          wl = lowest_wavelength(allowed_of(onu));
          if (outstanding_cells[wl] + cells_of(length) > cell_limit[wl]
              || outstanding_frames[wl] >= frame_limit)
            continue;
        end
        ending = END_NORMAL;
        count = 0;
        if (error_percent > 0 && chance(error_percent)) begin
          ending = chance(50) ? END_EARLY : END_LATE;
          count = ending == END_EARLY ? random_range(1, cells_of(length) - 1) : random_range(1, 3);
          if (cells_of(length) < 2)
            ending = END_LATE;
        end
        serial = new_frame(onu, length, ending, count);
        send_frame(serial, 0, -1, 0, pause_percent);
        sent = 1;
      end
    end
    generator_running = 0;
  endtask

  task automatic stop_generator();
    generator_stop = 1;
    while (generator_running)
      @(negedge clk_800);
    wait_ingress_idle();
  endtask

  task automatic wait_state(int unsigned serial, int state, string name, real timeout_ns = 10000.0);
    real start;
    start = $realtime;
    while (frames[serial].state < state) begin
      @(negedge clk_800);
      if ($realtime - start > timeout_ns) begin
        check(name, 0, $sformatf("frame %0d stuck in state %0d", serial, frames[serial].state));
        return;
      end
    end
  endtask

  function automatic void set_ready(bit [7:0] mask, int mode, int percent = 100);
    for (int w = 0; w < WAVELENGTHS; w++)
      if (mask[w]) begin
        ready_mode[w] = mode;
        ready_percent[w] = percent;
      end
  endfunction

  function automatic int count_unfinished(int epoch, output string list);
    int missing;
    missing = 0;
    list = "";
    foreach (frames[serial])
      if (frames[serial].epoch == epoch && !frames[serial].bad_length
          && frames[serial].state >= FS_INGRESS && frames[serial].state <= FS_LEAVING) begin
        missing++;
        if (missing <= 8)
          list = {list, $sformatf(" %0d(onu %0d, %0d B)", serial, frames[serial].onu,
                                  frames[serial].length)};
      end
    return missing;
  endfunction

  // Waits until every frame of this epoch has left, or stays missing for a while.
  task automatic drain(real timeout_ns = 20000.0);
    string list;
    real start;
    start = $realtime;
    while (count_unfinished(reset_epoch, list) > 0 && $realtime - start < timeout_ns)
      wait_ns(100.0);
    wait_quiet();
  endtask

  // Every frame of this epoch left exactly once, or was dropped and counted.
  task automatic conservation(string name, bit drops_allowed);
    string list;
    int missing;
    bit [31:0] drops;
    drain();
    missing = count_unfinished(reset_epoch, list);
    read_reg(DROP_COUNT, drops);
    drops = (drops - drop_base) & 'hFFFF;
    if (!drops_allowed)
      check(name, missing == 0 && drops == 0,
            $sformatf("%0d frames did not leave, DROP_COUNT rose by %0d:%s", missing, drops, list));
    else
      check(name, missing == drops,
            $sformatf("%0d frames did not leave, DROP_COUNT rose by %0d:%s", missing, drops, list));
    note($sformatf("[%s] %0d frames missing, %0d counted as dropped", name, missing, drops));
    foreach (frames[serial])
      if (frames[serial].epoch == reset_epoch && frames[serial].state >= FS_INGRESS
          && frames[serial].state <= FS_LEAVING)
        frames[serial].state = FS_VOID;
    drop_base = (drop_base + drops) & 'hFFFF;
  endtask

  // After traffic no cell may stay counted anywhere.
  task automatic check_empty(string name);
    for (int w = 0; w < WAVELENGTHS; w++)
      expect_reg(CELLS_HELD + w, 0, name);
    expect_reg(HOLD_ENTRIES, 0, name);
    expect_reg(HOLD_CELLS, 0, name);
  endtask

  // With every framer stalled we hold the quotas full (768 cells in the queues,
  // 192 in the ring) and send a 48-cell and a 16-cell frame that the ring must
  // drop: both must be taken at once, which only a whole buffer of 1,024 cells allows.
  task automatic check_buffer_free(string name);
    int onus[$];
    bit [31:0] words[$];
    int unsigned dropped[2];
    int waits;
    for (int w = 0; w < WAVELENGTHS; w++) begin
      onus.push_back(900 + w);
      words.push_back(entry(w));
    end
    onus.push_back(910);
    words.push_back(entry(0, -1, -1, -1, 2, 'h7FFF));
    map_onus(onus, words);
    write_reg(FRAME_COUNT, 0);
    for (int w = 0; w < WAVELENGTHS; w++)
      write_reg(WL_QUOTA + w, 96);
    write_reg(HOLD_QUOTA, 192);
    set_ready(8'hFF, READY_NEVER);
    wait_quiet();
    waits = first_beat_waits;
    for (int w = 0; w < WAVELENGTHS; w++) begin
      void'(frame(900 + w, 1518));
      void'(frame(900 + w, 1518));
    end
    for (int k = 0; k < 4; k++)
      void'(frame(910, 1518));
    dropped[0] = frame(910, 1518);
    dropped[1] = frame(910, 512);
    wait_ingress_idle();
    check(name, first_beat_waits == waits,
          $sformatf("with 960 cells held, first beats waited %0d cycles for in_tready",
                    first_beat_waits - waits));
    wait_ns(300.0);
    expect_reg(HOLD_ENTRIES, 4, name);
    write_reg(910, entry(0));
    set_ready(8'hFF, READY_ALWAYS);
    conservation(name, 1);
    check(name, frames[dropped[0]].state == FS_VOID && frames[dropped[1]].state == FS_VOID,
          "the frames beyond the hold quota were not the ones dropped");
    check_empty(name);
  endtask

  // Reads an entry until the sweep has written it back, for at most 8 us.
  task automatic poll_entry(int onu, bit [31:0] want, string name);
    bit [31:0] value;
    for (int tries = 0; tries < 40; tries++) begin
      read_reg(onu, value, name);
      if (value == want)
        break;
      wait_ns(200.0);
    end
    check(name, value == want, $sformatf("entry %0d still %08h, expected %08h after the sweep", onu, value,
                                         want));
  endtask

  // directed cases from the model

  int unsigned case_base;

  // in_tvalid pause of the next case frame, and the last frame queued
  int case_pause_beat = -1;
  int case_pause_cycles = 0;
  int unsigned case_last_serial;

  task automatic compare_lists(string name);
    for (int w = 0; w < WAVELENGTHS; w++) begin
      bit same;
      string seen;
      string want;
      same = observed[w].size() == expected[w].size();
      foreach (expected[w][k])
        if (k < observed[w].size() && observed[w][k] != expected[w][k])
          same = 0;
      if (!same) begin
        seen = "";
        want = "";
        foreach (observed[w][k])
          seen = {seen, $sformatf(" %0d", observed[w][k] - case_base)};
        foreach (expected[w][k])
          want = {want, $sformatf(" %0d", expected[w][k] - case_base)};
        check(name, 0, $sformatf("wl %0d: frames%s, expected%s", w, seen, want));
      end else
        check(name, 1, "");
    end
  endtask

  task automatic run_case(string file_name, string name = "");
    logic [63:0] script [0:4095];
    int file;
    int reads;
    bit in_packet;
    string path;
    if (name == "")
      name = file_name;
    path = {"tests/cases/", file_name, ".hex"};
    file = $fopen(path, "r");
    if (file == 0) begin
      check(name, 0, {"cannot read ", path});
      return;
    end
    $fclose(file);
    foreach (script[k])
      script[k] = {8'hFF, 56'd0};
    $readmemh(path, script);
    note({"case ", name});
    full_reset();
    set_ready(8'hFF, READY_ALWAYS);
    for (int w = 0; w < WAVELENGTHS; w++) begin
      observed[w].delete();
      expected[w].delete();
    end
    case_base = next_serial;
    in_packet = 0;
    reads = 0;
    for (int k = 0; k < 4096; k++) begin
      logic [63:0] word;
      int op;
      word = script[k];
      op = word[63:56];
      if (op == OP_END)
        break;
      case (op)
        OP_FRAME: begin
          int unsigned serial;
          if (!word[32])
            wait_quiet();
          serial = new_frame(word[9:0], word[20:10], word[23:21], word[31:24],
                             case_base + word[55:40]);
          frames[serial].allowed = 8'hFF;
          send_frame(serial, 0, case_pause_beat, case_pause_cycles);
          case_pause_beat = -1;
          case_pause_cycles = 0;
          case_last_serial = serial;
        end
        OP_PAUSE: begin
          case_pause_beat = word[31:16];
          case_pause_cycles = word[15:0];
        end
        OP_TICK_AFTER: begin
          real start;
          start = $realtime;
          while (frames[case_last_serial].beats_in == 0 && $realtime - start < 20000.0)
            @(negedge clk_800);
          check(name, frames[case_last_serial].beats_in > 0,
                $sformatf("frame %0d not taken before its tick", case_last_serial - case_base));
          wait_ns(real'(word[31:0]));
          tick();
        end
        OP_RESET: begin
          real start;
          bit taken;
          start = $realtime;
          do begin
            @(posedge clk_800);
            taken = word[3] ? packets_done.exists(last_packet) : frames[case_last_serial].beats_in > 0;
          end while (!taken && $realtime - start < 20000.0);
          check(name, taken, word[3] ? "configuration packet not taken before its reset"
                                     : $sformatf("frame %0d not taken before its reset", case_last_serial - case_base));
          repeat (word[15:8])
            @(posedge clk_800);
          #(period_ns / 4.0);
          {rst_800_n, rst_400_n, rst_200_n} = ~word[2:0];
          reset_pins_driven(~word[2:0]);
          wait_ns(real'(word[31:16]));
          drive_resets(3'b111);
          wait_ready(name);
        end
        OP_WRITE: begin
          if (!in_packet)
            wait_quiet();
          add_write(word[47:32], word[31:0]);
          if (!in_packet) begin
            void'(send_packet());
            wait_packet(last_packet);
          end
        end
        OP_READ: begin
          if (!in_packet)
            wait_quiet();
          add_read(word[47:32], word[31:0], word[54:48], word[55], 1, name);
          reads++;
          if (!in_packet) begin
            int target;
            target = responses + send_packet();
            wait_responses(target, name);
          end
        end
        OP_COMMAND: add_command(word[49:0]);
        OP_BEGIN: begin
          wait_quiet();
          in_packet = 1;
        end
        OP_END_PACKET: begin
          int target;
          in_packet = 0;
          target = responses + send_packet();
          wait_responses(target, name);
        end
        OP_TICK: begin
          wait_quiet();
          tick();
        end
        OP_QUIET: wait_quiet();
        OP_STALL: begin
          wait_quiet();
          for (int w = 0; w < WAVELENGTHS; w++)
            ready_mode[w] = word[w] ? READY_NEVER : READY_ALWAYS;
        end
        OP_EXPECT: begin
          int unsigned serial;
          serial = case_base + word[15:0];
          expected[word[18:16]].push_back(serial);
          check(name, aborted(frames[serial]) == word[19],
                $sformatf("frame %0d: the bench and the model disagree on its abort", word[15:0]));
        end
        OP_CHECK: compare_lists(name);
        OP_POLL: begin
          wait_quiet();
          poll_entry(word[47:32], word[31:0], name);
        end
        default: check(name, 0, $sformatf("unknown case opcode %02h at word %0d", op, k));
      endcase
    end
    wait_quiet();
    compare_lists(name);
  endtask

  // start of every run

  task automatic start();
    for (int w = 0; w < WAVELENGTHS; w++) begin
      ready_mode[w] = READY_ALWAYS;
      ready_percent[w] = 100;
      cell_limit[w] = 96;
    end
    response_ready_mode = READY_ALWAYS;
    {rst_800_n, rst_400_n, rst_200_n} = 3'b000;
    reset_pins_driven(3'b000);
    wait_cycles(6);
    align_pulse(0);
    wait_cycles(24);
    drive_resets(3'b111);
    wait_ready("reset");
    drop_base = 0;
  endtask

  // workload: all eight wavelengths at line rate, then 65-byte frames

  task automatic run_workload();
    int onus[$];
    bit [31:0] words[$];
    int lowest;
    real rate;
    real ingress;
    real r8;
    for (int i = 0; i < 6; i++)
      for (int w = 0; w < WAVELENGTHS; w++) begin
        onus.push_back(100 + 8 * i + w);
        words.push_back(entry(w));
      end
    population = onus;
    map_onus(onus, words);
    set_ready(8'hFF, READY_LINE);
    fork
      ticker(2000.0);
      generator(MIX);
    join_none
    wait_ns(1000.0);
    clear_rates();
    measure = 1;
    wait_ns(5000.0);
    measure = 0;
    stop_generator();
    rate = line_rate(8'hFF, lowest);
    note($sformatf("mixed frames: lowest line rate %0.2f%% on wl %0d, ingress %0.2f%%", rate, lowest,
                   ingress_rate()));

    // R8: 65-byte frames, queues filled first so that every engine reads at once
    drain();
    set_ready(8'hFF, READY_NEVER);
    for (int k = 0; k < 30; k++)
      for (int w = 0; w < WAVELENGTHS; w++)
        void'(frame(100 + w, 65));
    wait_ingress_idle();
    begin
      longint cycles[WAVELENGTHS];
      longint beats[WAVELENGTHS];
      for (int w = 0; w < WAVELENGTHS; w++) begin
        cycles[w] = rate_ready_cycles[w];
        beats[w] = rate_beats[w];
      end
      set_ready(8'hFF, READY_LINE);
      measure = 1;
      fork
        generator(FIXED, 65);
      join_none
      wait_ns(2500.0);
      measure = 0;
      stop_generator();
      r8 = 1000.0;
      for (int w = 0; w < WAVELENGTHS; w++) begin
        real wl_rate;
        if (rate_ready_cycles[w] == cycles[w])
          continue;
        wl_rate = 100.0 * real'(rate_beats[w] - beats[w]) / real'(rate_ready_cycles[w] - cycles[w]);
        if (wl_rate < r8)
          r8 = wl_rate;
      end
      note($sformatf("65-byte frames: lowest line rate %0.2f%%", r8));
    end
    check("R8 65-byte frames at line rate", r8 >= 100.0,
          $sformatf("lowest line rate with 65-byte frames %0.2f%%", r8));
    rate = line_rate(8'hFF, lowest);
    ingress = ingress_rate();
    $display("FIGURE line_rate_pct %0.2f", rate);
    $display("FIGURE ingress_rate_pct %0.2f", ingress);
    check("line rate at least 100%", rate >= 100.0,
          $sformatf("lowest line rate %0.2f%% on wl %0d", rate, lowest));
    check("ingress rate at least 100%", ingress >= 100.0,
          $sformatf("ingress rate %0.2f%%", ingress));
    sustained_short_frames();
    short_frames_busy_payload();
    ticker_stop = 1;
    $display("FIGURE lost_ready_cycles %0d", total_lost());
    conservation("workload conservation", 0);
    check_empty("workload conservation");
  endtask

  // 65-byte frames offered at the full ingress rate, with budgets and the
  // retune mark out of the way and each backlog under 84 cells. Every frame
  // takes three cells and nine beats, so the engine must fetch a frame's cells
  // within the nine beats of the frame ahead of it. The ticker of the run
  // reloads the budgets.
  task automatic sustained_short_frames();
    string name;
    name = "R8 no ready cycle lost at 65-byte frames";
    drain();
    write_reg(BUDGET_RELOAD, 'h3FFFF);
    write_reg(BACKLOG_THRESHOLD, 1000);
    for (int w = 0; w < WAVELENGTHS; w++)
      cell_limit[w] = 83;
    clear_lost();
    measure = 1;
    fork
      generator(FIXED, 65);
    join_none
    wait_ns(5000.0);
    measure = 0;
    stop_generator();
    for (int w = 0; w < WAVELENGTHS; w++) begin
      if (lost_since_clear[w] > 0)
        check(name, 0, $sformatf("wl %0d lost %0d ready cycles, the first at %0.1f ns on beat %0d of frame %0d",
                                 w, lost_since_clear[w], first_lost_ns[w], first_lost_beat[w],
                                 first_lost_serial[w]));
      else
        check(name, 1, "");
      cell_limit[w] = 96;
    end
    note($sformatf("[%s] %0d ready cycles lost in all", name, total_lost()));
  endtask

  // Frames of 8 and 9 beats with every framer holding tready high, first
  // alone and then among 1,518-byte frames, which keep the payload's banks
  // busy with body reads. Each backlog stays under 84 cells and 40 frames.
  // Every frame that waits must start in the cycle after the last beat of
  // the frame ahead of it. The phase draws from a stream of its own, so that
  // its frames do not depend on the phases before it.
  task automatic short_frames_busy_payload();
    drain();
    seed_random(2);
    write_reg(BUDGET_RELOAD, 'h3FFFF);
    write_reg(BACKLOG_THRESHOLD, 1000);
    for (int w = 0; w < WAVELENGTHS; w++)
      cell_limit[w] = 83;
    frame_limit = 40;
    set_ready(8'hFF, READY_ALWAYS);
    gap_check = 1;
    fork
      generator(NINE_BEATS);
    join_none
    wait_ns(10000.0);
    stop_generator();
    fork
      generator(NINE_OR_FULL);
    join_none
    wait_ns(30000.0);
    stop_generator();
    wait_quiet();
    gap_check = 0;
    for (int w = 0; w < WAVELENGTHS; w++)
      cell_limit[w] = 96;
    frame_limit = 48;
    set_ready(8'hFF, READY_LINE);
    conservation("no idle cycle between back-to-back frames, payload busy", 0);
  endtask

  // latency: seven wavelengths saturated, single frames for the eighth

  task automatic run_latency();
    int onus[$];
    bit [31:0] words[$];
    for (int w = 0; w < WAVELENGTHS; w++) begin
      onus.push_back(200 + w);
      words.push_back(entry(w));
    end
    map_onus(onus, words);
    population = {200, 201, 202, 203, 204, 205, 206};
    set_ready(8'h7F, READY_ALWAYS);
    set_ready(8'h80, READY_ALWAYS);
    fork
      generator(LARGE);
    join_none
    wait_ns(800.0);
    for (int k = 0; k < 24; k++) begin
      int unsigned serial;
      wait_ns(real'(random_range(60, 200)));
      serial = new_frame(207, pick_length(MIX, 64));
      frames[serial].probe = 1;
      send_frame(serial);
      wait_state(serial, FS_LEFT, "R7 first beat within 60 ns");
      while (egress_valid[7])
        wait_cycles(4);
    end
    stop_generator();

    // every other wavelength idle in turn, with single frames after a back-to-back pair
    for (int w = 0; w < WAVELENGTHS - 1; w++) begin
      population.delete();
      for (int v = 0; v < WAVELENGTHS; v++)
        if (v != w)
          population.push_back(200 + v);
      fork
        generator(LARGE);
      join_none
      wait_ns(300.0);
      while (outstanding_frames[w] > 0 || egress_valid[w])
        wait_cycles(4);
      wait_ns(100.0);
      for (int k = 0; k < 4; k++) begin
        int unsigned serial;
        serial = new_frame(200 + w, pick_length(MIX, 64));
        frames[serial].probe = 1;
        send_frame(serial);
        if (k == 1) begin
          void'(frame(200 + w, pick_length(MIX, 64)));
          void'(frame(200 + w, 64));
        end
        wait_state(serial, FS_LEFT, "R7 first beat within 60 ns");
        while (outstanding_frames[w] > 0 || egress_valid[w])
          wait_cycles(4);
        wait_ns(real'(random_range(60, 200)));
      end
      stop_generator();
    end

    // every wavelength idle in turn while the other seven take 64-byte frames,
    // whose head reads compete with the probe's
    for (int w = 0; w < WAVELENGTHS; w++) begin
      population.delete();
      for (int v = 0; v < WAVELENGTHS; v++)
        if (v != w)
          population.push_back(200 + v);
      fork
        generator(FIXED, 64);
      join_none
      wait_ns(300.0);
      while (outstanding_frames[w] > 0 || egress_valid[w])
        wait_cycles(4);
      for (int k = 0; k < 8; k++) begin
        int unsigned serial;
        wait_ns(real'(random_range(20, 100)));
        serial = new_frame(200 + w, 64);
        frames[serial].probe = 1;
        send_frame(serial);
        wait_state(serial, FS_LEFT, "R7 first beat within 60 ns");
        while (outstanding_frames[w] > 0 || egress_valid[w])
          wait_cycles(4);
      end
      stop_generator();
    end

    // A 100-byte frame right behind a packet of 12 channel-map reads, on each
    // wavelength in turn with every budget full and the response stream
    // always ready. The frame must not wait for the reads. The saturated
    // wavelengths have marked their ONUs for retune, so we make them stable.
    map_onus(onus, words);
    tick();
    response_ready_mode = READY_ALWAYS;
    for (int w = 0; w < WAVELENGTHS; w++) begin
      int unsigned serial;
      wait_quiet();
      for (int k = 0; k < 12; k++)
        add_read(200 + (w + k) % 8, entry((w + k) % 8), 0, 0, 1, "configuration responses");
      void'(send_packet());
      serial = new_frame(200 + w, 100);
      frames[serial].probe = 1;
      frames[serial].behind_reads = 1;
      send_frame(serial);
      wait_state(serial, FS_LEFT, "R7 first beat within 60 ns behind configuration reads");
    end
    $display("FIGURE first_beat_ns %0.2f", worst_first_beat_ns);
    check("R7 first beat within 60 ns", probes_seen == 124,
          $sformatf("%0d of 124 probe frames seen", probes_seen));

    // The plan gives 45 ns for a frame whose head was prefetched at dispatch.
    // We send six frames to each wavelength of an otherwise idle block, so
    // that every engine must prefetch more than once. The wait after quiet is
    // an odd or even number of clk_400 cycles in turn, so that first beats
    // come in both phases of clk_400 against clk_200.
    for (int w = 0; w < WAVELENGTHS; w++)
      for (int k = 0; k < 6; k++) begin
        int unsigned serial;
        wait_quiet();
        wait_cycles(2 * (2 * random_range(4, 40) + k % 2));
        serial = new_frame(200 + w, random_range(64, 320));
        frames[serial].idle_block = 1;
        send_frame(serial);
        wait_state(serial, FS_LEFT, "first beat within 45 ns on an idle block");
      end
    note($sformatf("worst first beat on an idle block %0.2f ns", worst_idle_block_ns));
    check("first beat within 45 ns on an idle block", idle_block_seen == 48,
          $sformatf("%0d of 48 frames seen", idle_block_seen));
    conservation("latency conservation", 0);
  endtask

  // scheduling cases of the model

  task automatic run_tuning();
    run_case("hold_order");
    run_case("tuning", "R6 tuning timer across the wrap");
    run_case("bonded");
    run_case("retune");
    run_case("drops");
    run_case("held_prefetch", "held head prefetched beside a cut-through read");
    run_case("reset_retune", "no retune mark from reset register values");
  endtask

  // budgets and the frame tick, with a tick swept across the debit of a frame

  // One frame of ONU 70 and one tick, the tick from 32 clk_800 cycles before the
  // frame's first beat to 14 after it in steps of two: odd steps hold the frame
  // back by one clk_400 cycle, which moves the tick two clk_800 cycles earlier.
  function automatic int unsigned queue_frame_at(int onu, int length, int gap);
    int unsigned serial;
    serial = new_frame(onu, length);
    send_frame(serial, gap);
    return serial;
  endfunction

  task automatic tick_near_frame(input int step, input int length, output int unsigned serial);
    int lead;
    int first;
    lead = (step + 1) / 2 - 8;
    first = lead < 0 ? lead : 0;
    for (int point = first; point <= lead + 1 || point <= 0; point++) begin
      to_slow_drive_point();
      if (point == 0)
        serial = queue_frame_at(70, length, step % 2);
      if (point == lead)
        frame_tick = 1;
      if (point == lead + 1)
        frame_tick = 0;
    end
    wait_quiet();
  endtask

  task automatic run_budget();
    bit [31:0] value;
    int after_debit[$];
    int reload;
    int length;
    run_case("budget_tick");
    full_reset();
    set_ready(8'hFF, READY_ALWAYS);
    reload = 4000;
    length = 1000;
    write_reg(70, entry(4));
    write_reg(BUDGET_RELOAD, reload);
    tick();
    wait_quiet();
    for (int step = 0; step < 24; step++) begin
      int unsigned serial;
      bit [31:0] count_before;
      read_reg(FRAME_COUNT, count_before);
      wait_quiet();
      tick_near_frame(step, length, serial);
      read_reg(BUDGET + 4, value);
      check("tick in the cycle of a debit", value == reload - length || value == reload,
            $sformatf("step %0d: BUDGET[4] %0d, expected %0d or %0d", step, value, reload - length,
                      reload));
      after_debit.push_back(value == reload);
      expect_reg(BUDGET + 1, reload, "tick in the cycle of a debit");
      expect_reg(FRAME_COUNT, (count_before + 1) & 'hFFFF, "tick in the cycle of a debit");
      check("tick in the cycle of a debit", frames[serial].state == FS_LEFT && frames[serial].wl == 4,
            $sformatf("step %0d: frame %0d did not leave on wl 4", step, serial));
    end
    foreach (after_debit[k])
      if (k > 0)
        check("tick in the cycle of a debit", !(after_debit[k - 1] && !after_debit[k]),
              $sformatf("the tick at step %0d came before the debit, at step %0d after it", k, k - 1));
    check("tick in the cycle of a debit", after_debit[0] == 0 && after_debit[after_debit.size() - 1] == 1,
          "the sweep did not reach across the debit");

    // The steps next to the debit again, with BUDGET_RELOAD below the length. A
    // frame decided after the tick waits in the ring until the reload is raised,
    // and no budget may be left above the reload.
    begin
      int last_before;
      last_before = 0;
      foreach (after_debit[k])
        if (!after_debit[k])
          last_before = k;
      for (int step = last_before - 3; step <= last_before + 1; step++) begin
        int unsigned serial;
        bit [31:0] held;
        if (step < 0 || step > 23)
          continue;
        write_reg(BUDGET_RELOAD, reload);
        tick();
        wait_quiet();
        write_reg(BUDGET_RELOAD, 500);
        wait_quiet();
        tick_near_frame(step, length, serial);
        read_reg(BUDGET + 4, value);
        read_reg(HOLD_ENTRIES, held);
        check("budget below the frame at the tick", value <= 500 && held <= 1,
              $sformatf("step %0d: BUDGET[4] %0d with BUDGET_RELOAD 500, %0d held", step, value, held));
        note($sformatf("step %0d: BUDGET[4] %0d, %0d frame held", step, value, held));
        write_reg(BUDGET_RELOAD, reload);
        tick();
        wait_quiet();
        check("budget below the frame at the tick", frames[serial].state == FS_LEFT && frames[serial].wl == 4,
              $sformatf("step %0d: frame %0d did not leave on wl 4", step, serial));
      end
    end

    // the old budget is too small, so the frame waits for the tick whichever comes first
    for (int step = 4; step < 20; step += 2) begin
      tick();
      wait_quiet();
      void'(frame(70, 1500));
      void'(frame(70, 1500));
      void'(frame(70, 500));
      wait_quiet();
      expect_reg(BUDGET + 4, 500, "tick in the cycle of a debit");
      begin
        int unsigned serial;
        tick_near_frame(step, length, serial);
      end
      expect_reg(BUDGET + 4, reload - length, "tick in the cycle of a debit");
      expect_reg(HOLD_ENTRIES, 0, "tick in the cycle of a debit");
    end

    // Budgets between ticks. A reload of 2^17 less 64 or 65 bytes differs from
    // the reload in every one of the 18 bits, so no budget bit can follow the
    // reload unseen.
    for (int w = 0; w < WAVELENGTHS; w++)
      write_reg(80 + w, entry(w));
    write_reg(BUDGET_RELOAD, 'h20000);
    for (int short_length = 64; short_length <= 65; short_length++) begin
      tick();
      wait_quiet();
      for (int w = 0; w < WAVELENGTHS; w++)
        void'(frame(80 + w, short_length));
      wait_quiet();
      wait_ns(200.0);
      for (int w = 0; w < WAVELENGTHS; w++)
        expect_reg(BUDGET + w, 'h20000 - short_length, "budgets between ticks");
    end

    // a budget spent between ticks holds the next frame until the tick
    write_reg(BUDGET_RELOAD, reload);
    tick();
    wait_quiet();
    for (int n = 0; n < 4; n++)
      void'(frame(70, length));
    wait_quiet();
    expect_reg(BUDGET + 4, 0, "budgets between ticks");
    begin
      int unsigned serial;
      serial = frame(70, 64);
      wait_quiet();
      wait_ns(500.0);
      expect_reg(BUDGET + 4, 0, "budgets between ticks");
      expect_reg(HOLD_ENTRIES, 1, "budgets between ticks");
      check("budgets between ticks", frames[serial].state < FS_LEAVING,
            $sformatf("frame %0d left on a spent budget", serial));
      tick();
      wait_quiet();
      check("budgets between ticks", frames[serial].state == FS_LEFT && frames[serial].wl == 4,
            $sformatf("frame %0d did not leave on wl 4 after the tick", serial));
      expect_reg(BUDGET + 4, reload - 64, "budgets between ticks");
    end
    conservation("budget conservation", 0);
    run_case("held_prefetch_first_body", "held head prefetched before a first body read");
  endtask

  // configuration cases and the collisions that reach the ports

  task automatic run_config();
    bit [31:0] value;
    bit low_seen;
    int target;
    run_case("frames", "frames, R4 early and late tlast");
    run_case("config");

    // a configuration write meets the retune mark of a frame of the same ONU
    full_reset();
    set_ready(8'hFF, READY_ALWAYS);
    write_reg(BACKLOG_THRESHOLD, 0);
    write_reg(61, entry(2, -1, -1, -1, 1));
    write_reg(63, entry(5));
    set_ready(8'h04, READY_NEVER);
    void'(frame(61, 1518));
    wait_quiet();
    for (int gap = 0; gap < 10; gap++) begin
      bit [31:0] written;
      write_reg(62, entry(2));
      wait_quiet();
      written = entry(3, -1, -1, -1, 0, gap + 1);
      void'(new_frame(62, 64));
      frames[next_serial - 1].allowed = 8'h0C;
      send_frame(next_serial - 1);
      add_write(62, written);
      void'(send_packet(gap));
      wait_quiet();
      expect_reg(62, written, "configuration write meets a write-back");
    end

    // the same with the return to stable of a passed timer
    write_reg(FRAME_COUNT, 50);
    for (int gap = 0; gap < 10; gap++) begin
      bit [31:0] written;
      write_reg(63, entry(5, -1, -1, -1, 2, 50));
      wait_quiet();
      written = entry(6, -1, -1, -1, 0, gap + 100);
      void'(new_frame(63, 64));
      frames[next_serial - 1].allowed = 8'h60;
      send_frame(next_serial - 1);
      add_write(63, written);
      void'(send_packet(gap));
      wait_quiet();
      expect_reg(63, written, "configuration write meets a write-back");
    end
    set_ready(8'hFF, READY_ALWAYS);

    // a write to another ONU's entry leaves the write-back in flight alone
    write_reg(FRAME_COUNT, 50);
    write_reg(71, entry(3));
    write_reg(72, entry(5));
    set_ready(8'h08, READY_NEVER);
    void'(frame(71, 1518));
    wait_quiet();
    for (int gap = 0; gap < 10; gap++) begin
      bit [31:0] written;
      write_reg(73, entry(3));
      wait_quiet();
      written = entry(4, -1, -1, -1, 2, gap + 200);
      void'(frame(73, 64));
      add_write(74, written);
      void'(send_packet(gap));
      wait_quiet();
      expect_reg(73, entry(3, -1, -1, -1, 1), "configuration write beside a write-back");
      expect_reg(74, written, "configuration write beside a write-back");
    end
    for (int gap = 0; gap < 10; gap++) begin
      bit [31:0] written;
      write_reg(75, entry(6, -1, -1, -1, 2, 50 - gap));
      wait_quiet();
      written = entry(1, -1, -1, -1, 1, gap + 300);
      void'(frame(75, 64));
      add_write(76, written);
      void'(send_packet(gap));
      wait_quiet();
      expect_reg(75, entry(6, -1, -1, -1, 0, 50 - gap), "configuration write beside a write-back");
      expect_reg(76, written, "configuration write beside a write-back");
    end
    set_ready(8'hFF, READY_ALWAYS);

    // a write to FRAME_COUNT and a tick at about the same time
    for (int step = 0; step < 8; step++) begin
      bit [31:0] count;
      count = 'h4000 + 16 * step;
      add_write(FRAME_COUNT, count);
      void'(send_packet());
      wait_cycles(4 * step);
      tick();
      wait_quiet();
      read_reg(FRAME_COUNT, value);
      check("FRAME_COUNT write meets a tick", value == count || value == count + 1,
            $sformatf("FRAME_COUNT %04h after writing %04h", value, count));
    end

    // reads faster than responses leave hold in_tready low, and none is lost
    response_ready_mode = READY_NEVER;
    for (int k = 0; k < 64; k++)
      add_read(WL_QUOTA + k % 8, 96, 0, 0, 1, "reads wait for the response stream");
    target = responses + send_packet();
    low_seen = 0;
    for (int k = 0; k < 800; k++) begin
      @(negedge clk_800);
      if (ingress_busy && !in_tready)
        low_seen = 1;
    end
    check("reads wait for the response stream", low_seen,
          "in_tready never fell with 64 reads and the response stream stalled");
    response_ready_mode = READY_ALWAYS;
    wait_responses(target, "reads wait for the response stream");

    // the same with the response stream ready a quarter of the time
    response_ready_mode = READY_RANDOM;
    response_ready_percent = 25;
    for (int k = 0; k < 48; k++)
      add_read(WL_QUOTA + k % 8, 96, 0, 0, 1, "reads wait for the response stream");
    target = responses + send_packet();
    wait_responses(target, "reads wait for the response stream");
    response_ready_mode = READY_ALWAYS;
    response_ready_percent = 100;

    // two packets of reads in flight
    add_read(HOLD_QUOTA, 192, 0, 0, 1, "two reads in flight");
    add_read(BACKLOG_THRESHOLD, 0, 0, 0, 1, "two reads in flight");
    void'(send_packet());
    add_read(WL_QUOTA + 7, 96, 0, 0, 1, "two reads in flight");
    add_read('h1005, 0, 0, 1, 1, "two reads in flight");
    target = responses + send_packet();
    wait_responses(target, "two reads in flight");

    // Channel-map commands while the sweep writes back passed timers. The reads
    // may find an entry already made stable, and the sweep must get to all of them.
    read_reg(FRAME_COUNT, value);
    for (int onu = 512; onu < 640; onu++)
      add_write(onu, entry(onu % 8, -1, -1, -1, 2, value - 1));
    void'(send_packet());
    for (int onu = 512; onu < 640; onu++)
      add_read_either(onu, entry(onu % 8, -1, -1, -1, 2, value - 1), entry(onu % 8, -1, -1, -1, 0, value - 1),
                      "map commands meet sweep write-backs");
    target = responses + send_packet();
    wait_responses(target, "map commands meet sweep write-backs");
    for (int onu = 512; onu < 640; onu += 31)
      poll_entry(onu, entry(onu % 8, -1, -1, -1, 0, value - 1), "map commands meet sweep write-backs");

    retry_meets_writes(0, "configuration write beside a retried mark");
    retry_meets_writes(1, "configuration write meets a retried mark");
    conservation("configuration conservation", 0);
  endtask

  // A frame of ONU 81 waits in the ring for the tick, which comes while a packet
  // of channel-map writes goes on, so that its retry and retune mark fall among
  // the writes. The packet starts one clk_400 cycle later in each round. Writes
  // to another ONU leave the mark alone. Writes of ONU 81 itself cancel the mark
  // of a retry that they meet between its lookup and its write-back, and a
  // cancelled mark is not counted.
  task automatic retry_meets_writes(bit own, string name);
    bit [31:0] marks_before;
    bit [31:0] marks_after;
    bit [31:0] value;
    int cancelled;
    cancelled = 0;
    write_reg(BUDGET_RELOAD, 700);
    write_reg(BACKLOG_THRESHOLD, 0);
    map_onus({80, 81, 82}, {entry(3), entry(3), entry(5)});
    for (int gap = 0; gap < 8; gap++) begin
      set_ready(8'h08, READY_NEVER);
      tick();
      wait_quiet();
      void'(frame(80, 640));
      void'(frame(81, 100));
      wait_quiet();
      expect_reg(HOLD_ENTRIES, 1, name);
      read_reg(RETUNE_COUNT, marks_before);
      for (int k = 0; k < 24; k++)
        add_write(own ? 81 : 82, own ? entry(3) : entry(5, -1, -1, -1, 0, k));
      to_slow_drive_point();
      void'(send_packet(gap));
      wait_cycles(32);
      tick();
      wait_packet(last_packet);
      wait_quiet();
      expect_reg(HOLD_ENTRIES, 0, name);
      read_reg(RETUNE_COUNT, marks_after);
      read_reg(81, value);
      if (own) begin
        check(name, value == entry(3) && marks_after - marks_before <= 1,
              $sformatf("round %0d: entry %08h, RETUNE_COUNT %0d after %0d", gap, value, marks_after, marks_before));
        if (marks_after == marks_before)
          cancelled++;
      end else
        check(name, value == entry(3, -1, -1, -1, 1) && marks_after == marks_before + 1,
              $sformatf("round %0d: entry %08h, RETUNE_COUNT %0d after %0d", gap, value, marks_after, marks_before));
      write_reg(81, entry(3));
      set_ready(8'h08, READY_ALWAYS);
      wait_quiet();
    end
    if (own)
      check(name, cancelled > 0, "no write met the retry between its lookup and its write-back");
    write_reg(BUDGET_RELOAD, 155468);
    tick();
  endtask

  // resets: each alone in mid-traffic, all together, from a random state

  task automatic check_registers_after(string name, bit own);
    expect_reg(BACKLOG_THRESHOLD, own ? 64 : 100, name);
    expect_reg(HOLD_QUOTA, own ? 192 : 150, name);
    expect_reg(WL_QUOTA + 0, own ? 96 : 90, name);
    expect_reg(BUDGET_RELOAD, own ? 155468 : 150000, name);
    if (own) begin
      drop_base = 0;
      write_reg(BACKLOG_THRESHOLD, 100);
      write_reg(WL_QUOTA + 0, 90);
      write_reg(HOLD_QUOTA, 150);
      write_reg(BUDGET_RELOAD, 150000);
    end
  endtask

  task automatic reset_in_traffic(bit [2:0] low, real length_ns, int slot, bit open_response);
    string name;
    int target;
    real start;
    name = "R5 reset port rules";
    start = $realtime;
    while ((!ingress_open || !generator_running) && $realtime - start < 400.0)
      @(negedge clk_800);
    if (open_response) begin
      response_beats_mark = response_beats;
      response_ready_mode = READY_ONE_BEAT;
      add_read(FRAME_COUNT, 0, 0, 0, 0, name);
      void'(send_packet());
      start = $realtime;
      while (response_beats == response_beats_mark && $realtime - start < 400.0)
        @(negedge clk_800);
    end
    note($sformatf("reset %03b low for %0.1f ns at slot %0d", low, length_ns, slot));
    reset_pulse(low, length_ns, slot);

    // an access in the first cycle after the reset: a read goes next in line
    add_read(BACKLOG_THRESHOLD, low[2] ? 64 : 100, 0, 0, 1, "R5 access right after reset");
    begin
      packet_t p;
      p.kind = PK_CONFIG;
      p.commands = 1;
      p.gap = 0;
      p.pause_beat = -1;
      p.pause_cycles = 0;
      p.pause_percent = 0;
      command_queue.push_front(pending.pop_front());
      queue_packet(p, 1);
    end
    response_ready_mode = READY_RANDOM;
    wait_ready(name);
    target = responses + 1;
    wait_responses(target, "R5 access right after reset");
    check_registers_after("R5 registers after reset", low[2]);
  endtask

  // A packet of 16 reads and a channel-map write waits for a response stream
  // ready in 3% of its cycles. Each pin falls alone for 20 ns 200, 300 and 400
  // clk_800 cycles after the packet's last beat was taken. The write must
  // stand after the flush. The reads may be answered after the flush or not,
  // since the port took them before it closed.
  task automatic commands_across_reset();
    string name;
    name = "R5 commands taken before a reset carried out";
    for (int domain = 0; domain < 3; domain++)
      for (int step = 0; step < 3; step++) begin
        bit [2:0] low;
        int onu;
        low = 3'b100 >> domain;
        onu = 630 + 3 * domain + step;
        write_reg(onu, entry(1));
        wait_quiet();
        response_ready_mode = READY_RANDOM;
        response_ready_percent = 3;
        for (int k = 0; k < 16; k++)
          add_read(FRAME_COUNT, 0, 0, 0, 0, "configuration responses");
        add_write(onu, entry(6));
        void'(send_packet());
        wait_packet(last_packet);
        wait_cycles(200 + 100 * step);
        note($sformatf("reset %03b %0d clk_800 cycles after a write behind %0d unanswered reads", low,
                       200 + 100 * step, read_queue.size()));
        drive_resets(~low);
        wait_ns(20.0);
        drive_resets(3'b111);
        wait_ready(name);
        stale_responses_allowed = 1;
        response_ready_mode = READY_ALWAYS;
        expect_reg(onu, entry(6), name);
        stale_responses_allowed = 0;
      end
  endtask

  // Each reset alone and all three together, in each slot, with a 256-byte
  // frame offered from the flush on and a 64-byte frame right behind it. The
  // first is taken as the port opens and the second must follow on the next
  // clk_400 cycle, since nothing ahead of them holds the port.
  task automatic frames_right_after_reset();
    string name;
    name = "R5 frames right after reset back to back";
    set_ready(8'hFF, READY_ALWAYS);
    for (int kind = 0; kind < 4; kind++)
      for (int slot = 0; slot < 4; slot++) begin
        bit [2:0] low;
        int unsigned first;
        int unsigned second;
        real gap;
        real expected;
        low = kind == 3 ? 3'b111 : 3'b100 >> kind;
        wait_quiet();
        reset_pulse(low, 20.0, slot);
        first = frame(600 + slot, 256);
        second = frame(604 + slot, 64);
        wait_state(second, FS_LEFT, name);
        gap = frames[second].time_in - frames[first].time_in;
        expected = 2.0 * period_ns * ingress_beats(frames[first]);
        check(name, gap < expected + 0.1,
              $sformatf("after a reset of %03b at slot %0d the second frame's first beat was taken %0.2f ns after the first frame's, expected %0.2f",
                        low, slot, gap, expected));
      end
  endtask

  task automatic run_resets();
    int onus[$];
    bit [31:0] words[$];
    for (int w = 0; w < WAVELENGTHS; w++) begin
      onus.push_back(600 + w);
      words.push_back(entry(w));
      onus.push_back(608 + w);
      words.push_back(entry(w));
    end
    onus.push_back(620);
    words.push_back(entry(0, 4));
    onus.push_back(621);
    words.push_back(entry(2, 3, 6));
    map_onus(onus, words);
    population = onus;
    write_reg(BACKLOG_THRESHOLD, 100);
    write_reg(WL_QUOTA + 0, 90);
    write_reg(HOLD_QUOTA, 150);
    write_reg(BUDGET_RELOAD, 150000);
    for (int w = 0; w < WAVELENGTHS; w++)
      cell_limit[w] = 80;
    set_ready(8'hFF, READY_RANDOM, 70);
    response_ready_mode = READY_RANDOM;
    response_ready_percent = 80;
    fork
      generator(MIX, 64, 5);
    join_none

    // each reset alone, the fall swept over the four clk_800 cycles of a clk_200 period
    for (int domain = 0; domain < 3; domain++)
      for (int slot = 0; slot < 4; slot++) begin
        wait_ns(real'(random_range(100, 250)));
        reset_in_traffic(3'b100 >> domain, slot == 3 ? 45.0 : 20.0, slot, slot == 1);
      end

    // all three together at the minimum length
    for (int slot = 0; slot < 4; slot++) begin
      wait_ns(real'(random_range(100, 250)));
      reset_in_traffic(3'b111, 20.0, slot, slot == 2);
    end

    // from a random state: random traffic, then a random reset at a random cycle
    for (int k = 0; k < 4; k++) begin
      bit [2:0] low;
      low = k == 3 ? 3'b111 : 3'b100 >> random_range(0, 2);
      wait_ns(real'(random_range(50, 500)));
      reset_in_traffic(low, real'(random_range(20, 50)), random_range(0, 3), 0);
    end

    stop_generator();
    commands_across_reset();
    run_case("reset_commands", "R5 writes in flight at a reset carried out");
    frames_right_after_reset();
    set_ready(8'hFF, READY_RANDOM, 70);
    response_ready_mode = READY_RANDOM;
    response_ready_percent = 80;

    // a clean epoch for the conservation check
    reset_pulse(3'b111, 20.0, 1);
    wait_ready("R5 reset port rules");
    check_registers_after("R5 registers after reset", 1);
    fork
      generator(MIX);
    join_none
    wait_ns(1500.0);
    stop_generator();
    conservation("R5 reset port rules", 0);
    check_empty("R5 no cell left after resets");
    check_buffer_free("R5 no cell left after resets");
  endtask

  // The pins set in low fall after edge P, at the given slot of a clk_200
  // period, and rise after edge R, and align is sampled at E = R+18, moving the
  // divided clocks by shift edges. The ports close on the first divided edge
  // from P+4 on (in_tready for close_400, eg1_tvalid, which holds a beat, for
  // own_200). The flush ends on C+4, C being the first clk_200 edge from R+22
  // on, and that is the first edge after align, E+4.
  task automatic align_and_reset(bit [2:0] low, int slot, int shift);
    longint fall;
    longint rise;
    longint target;
    longint close_mid;
    longint close_slow;
    longint reopen;
    real start;

    // one beat held on wl 1
    set_ready(8'h02, READY_NEVER);
    void'(frame(701, 64));
    start = $realtime;
    while (!egress_valid[1] && $realtime - start < 2000.0)
      @(negedge clk_800);
    check("bench timeouts", egress_valid[1], "no beat held on wl 1");
    ready_fell_edge = -1;
    ready_rose_edge = -1;
    valid_fell_edge[1] = -1;

    // fall
    do
      @(negedge clk_800);
    while (((edge_count + 1 - phase_origin) % 4 + 4) % 4 != slot);
    drive_resets(~low);
    fall = edge_count;
    close_mid = divided_edge_from(fall + 4, 2);
    close_slow = divided_edge_from(fall + 4, 4);

    // rise, with R+22 a common edge of the wanted phase and the pins low for at least 20 ns
    do
      @(negedge clk_800);
    while (edge_count + 1 < fall + 17 || ((edge_count + 1 + 22 - phase_origin - shift) % 4 + 4) % 4 != 0);
    drive_resets(3'b111);
    rise = edge_count;

    // align
    target = rise + 18;
    while (edge_count + 1 != target)
      @(negedge clk_800);
    align_at(target);
    reopen = divided_edge_from(rise + 22, 4) + 4;
    note($sformatf("reset %03b low after edge %0d, released after %0d, align at %0d, shift %0d",
                   low, fall, rise, target, shift));
    wait_ready("align: reset levels on divided edges");

    // The edge watcher records on the same falling edges, so we read it two cycles later.
    wait_cycles(2);

    check("align: reset levels on divided edges", ready_fell_edge == close_mid,
          $sformatf("in_tready fell at edge %0d, expected %0d (pins fell after %0d)",
                    ready_fell_edge, close_mid, fall));
    check("align: reset levels on divided edges", valid_fell_edge[1] == close_slow,
          $sformatf("eg1_tvalid fell at edge %0d, expected %0d (pins fell after %0d)",
                    valid_fell_edge[1], close_slow, fall));
    check("align: first divided edge after align", ready_rose_edge == target + ALIGN_EDGES + 4,
          $sformatf("in_tready rose at edge %0d, so the first clk_200 edge came %0d edges after the align edge %0d, not %0d",
                    ready_rose_edge, ready_rose_edge - 4 - target, target, ALIGN_EDGES));
    check("align: reset levels on divided edges", ready_rose_edge == reopen,
          $sformatf("in_tready rose at edge %0d, expected %0d (pins rose after %0d)",
                    ready_rose_edge, reopen, rise));
    set_ready(8'h02, READY_RANDOM, 60);
  endtask

  // Packets of bad length, one beat each, counted in LENGTH_ERROR_COUNT
  task automatic send_length_errors(int count, inout int unsigned expected, input string name);
    bit [31:0] value;
    for (int k = 0; k < count; k++) begin
      void'(frame(700 + k % 8, random_range(1, 32)));
      if (k % 128 == 127)
        wait_ingress_idle();
    end
    expected = (expected + count) & 'hFFFF;
    wait_quiet();
    read_reg(LENGTH_ERROR_COUNT, value, name);
    check(name, value == expected,
          $sformatf("LENGTH_ERROR_COUNT %0d, expected %0d", value, expected));
  endtask

  // An align during the flush stretches it by one to three clk_800 cycles.
  // Only rst_800_n clears the counters.
  task automatic counters_after_align(bit [2:0] low, int slot, int shift,
                                      inout int unsigned length_errors, inout int unsigned aborts,
                                      input string name);
    bit [31:0] value;
    align_and_reset(low, slot, shift);
    if (low[2]) begin
      length_errors = 0;
      aborts = 0;
    end
    read_reg(LENGTH_ERROR_COUNT, value, name);
    check(name, value == length_errors,
          $sformatf("LENGTH_ERROR_COUNT %0d after a reset of %03b with an align shift of %0d, expected %0d",
                    value, low, shift, length_errors));
    read_reg(ABORT_COUNT, value, name);
    check(name, value == aborts,
          $sformatf("ABORT_COUNT %0d after a reset of %03b with an align shift of %0d, expected %0d",
                    value, low, shift, aborts));
  endtask

  // align: the divided clocks at the ports, a realign under traffic and after resets

  task automatic run_align();
    int onus[$];
    bit [31:0] words[$];
    string name;
    bit [31:0] value;
    int unsigned length_errors;
    int unsigned aborts;
    for (int w = 0; w < WAVELENGTHS; w++) begin
      onus.push_back(700 + w);
      words.push_back(entry(w));
    end
    map_onus(onus, words);
    population = onus;
    set_ready(8'hFE, READY_RANDOM, 60);
    set_ready(8'h01, READY_ALWAYS);
    fork
      generator(MIX);
    join_none
    wait_ns(800.0);

    // an align in the phase the divider already has changes nothing
    align_pulse(0);
    wait_ns(600.0);
    stop_generator();
    drain();

    // a new phase while wl 0 streams a frame that only the edge watcher checks
    for (int shift = 1; shift < 4; shift++) begin
      int unsigned serial;
      serial = frame(700, 1518);
      wait_state(serial, FS_LEAVING, "align: outputs change on divided edges");
      monitor_off[0] = 1;
      frames[serial].state = FS_WAIVED;
      release_cells(serial);
      wait_ns(100.0);
      note($sformatf("align moves the divided clocks by %0d clk_800 cycles", shift));
      align_pulse(shift);
      wait_ns(1000.0);
      while (egress_valid[0])
        wait_cycles(4);
      wait_cycles(16);
      monitor_off[0] = 0;
      fork
        generator(MIX);
      join_none
      wait_ns(500.0);
      stop_generator();
      drain();
    end

    // exact edges of the reset levels and of the first edges after align,
    // with the event counters read after each
    name = "LENGTH_ERROR_COUNT past 512 and through aligned resets";
    wait_quiet();
    read_reg(LENGTH_ERROR_COUNT, value, name);
    length_errors = value;
    read_reg(ABORT_COUNT, value, name);
    aborts = value;
    send_length_errors(520, length_errors, name);
    counters_after_align(3'b001, 0, 1, length_errors, aborts, name);
    counters_after_align(3'b111, 1, 2, length_errors, aborts, name);
    send_length_errors(600, length_errors, name);
    counters_after_align(3'b011, 2, 3, length_errors, aborts, name);
    counters_after_align(3'b101, 3, 0, length_errors, aborts, name);
    fork
      generator(MIX);
    join_none
    wait_ns(500.0);
    stop_generator();
    drain();

    // the phase holds across resets without align
    fork
      generator(MIX);
    join_none
    wait_ns(300.0);
    reset_pulse(3'b111, 20.0, 2);
    wait_ready("align: phase holds across reset");
    wait_ns(400.0);
    reset_pulse(3'b100, 25.0, 3);
    wait_ready("align: phase holds across reset");
    wait_ns(400.0);
    stop_generator();
    conservation("align conservation", 0);
  endtask

  // back-pressure: a tuning ONU and a stalled framer, then three stalled framers

  task automatic run_backpressure();
    int onus[$];
    bit [31:0] words[$];
    int lowest;
    real rate;
    bit [31:0] value;
    onus = {300, 301};
    words = {entry(0, -1, -1, -1, 2, 'h7000), entry(1)};
    for (int w = 2; w < WAVELENGTHS; w++) begin
      onus.push_back(300 + w);
      words.push_back(entry(w));
      onus.push_back(310 + w);
      words.push_back(entry(w));
    end
    map_onus(onus, words);
    population = onus[2:$];
    set_ready(8'hFC, READY_LINE);
    set_ready(8'h02, READY_NEVER);
    set_ready(8'h01, READY_ALWAYS);
    fork
      generator(MIX);
    join_none
    fork
      begin
        for (int k = 0; k < 36; k++) begin
          wait_ns(120.0);
          void'(frame(300, pick_length(MIX, 64)));
          void'(frame(301, pick_length(MIX, 64)));
        end
      end
    join_none
    wait_ns(1000.0);
    clear_rates();
    measure_mask = 8'hFC;
    measure = 1;
    wait_ns(3500.0);
    measure = 0;
    stop_generator();
    rate = line_rate(8'hFC, lowest);
    note($sformatf("R2: lowest line rate %0.2f%% on wl %0d, ingress %0.2f%%", rate, lowest,
                   ingress_rate()));
    check("R2 free wavelengths keep line rate", rate >= 100.0,
          $sformatf("lowest line rate %0.2f%% on wl %0d", rate, lowest));
    check("R2 ingress not blocked by held frames", ingress_rate() >= 100.0,
          $sformatf("ingress rate %0.2f%%", ingress_rate()));
    read_reg(DROP_COUNT, value);
    check("R2 held frames are dropped and counted", value > 0, "no frame dropped with the ring overrun");
    write_reg(300, entry(0));
    set_ready(8'h02, READY_ALWAYS);
    conservation("R2 held frames are dropped and counted", 1);
    foreach (frames[serial])
      if (frames[serial].state == FS_VOID && frames[serial].onu != 300 && frames[serial].onu != 301
          && frames[serial].epoch == reset_epoch)
        check("R2 held frames are dropped and counted", 0,
              $sformatf("frame %0d of ONU %0d was dropped", serial, frames[serial].onu));
    check_empty("R2 held frames are dropped and counted");

    // three stalled framers: the other five keep line rate and configuration gets through
    onus = {300, 301};
    words = {entry(0), entry(1)};
    map_onus(onus, words);
    population = onus;
    for (int w = 2; w < WAVELENGTHS; w++)
      population.push_back(300 + w);
    set_ready(8'hFF, READY_LINE);
    set_ready(8'hA4, READY_NEVER);
    fork
      generator(MIX);
    join_none
    wait_ns(1000.0);
    clear_rates();
    measure_mask = 8'h5B;
    measure = 1;
    for (int k = 0; k < 6; k++) begin
      real start;
      start = $realtime;
      expect_reg(WL_QUOTA + k, 96, "configuration with three framers stalled");
      check("configuration with three framers stalled", $realtime - start < 1500.0,
            $sformatf("a read took %0.1f ns", $realtime - start));
      wait_ns(400.0);
    end
    measure = 0;
    stop_generator();
    rate = line_rate(8'h5B, lowest);
    check("three stalled framers, five at line rate", rate >= 100.0,
          $sformatf("lowest line rate %0.2f%% on wl %0d", rate, lowest));
    set_ready(8'hFF, READY_ALWAYS);
    conservation("three stalled framers, five at line rate", 0);
    check_empty("three stalled framers, five at line rate");
  endtask

  // R1: one wavelength oversubscribed with minimum frames that retry from the ring

  task automatic run_oversubscribe();
    int onus[$];
    bit [31:0] words[$];
    bit [31:0] value;
    for (int k = 0; k < 8; k++) begin
      onus.push_back(400 + k);
      words.push_back(entry(0));
    end
    for (int w = 1; w < WAVELENGTHS; w++) begin
      onus.push_back(410 + w);
      words.push_back(entry(w));
    end
    map_onus(onus, words);
    for (int w = 1; w < WAVELENGTHS; w++)
      write_reg(WL_QUOTA + w, 40);
    write_reg(WL_QUOTA + 0, 400);
    expect_reg(WL_QUOTA + 0, 400, "R1 no frame lost at almost full");
    set_ready(8'h01, READY_RANDOM, 50);
    set_ready(8'hFE, READY_RANDOM, 80);
    population = onus[0:7];
    cell_limit[0] = 100000;
    frame_limit = 100000;
    fork
      generator(FIXED, 64);
    join_none
    for (int k = 0; k < 6; k++) begin
      wait_ns(500.0);
      void'(frame(411 + k % 7, 200));
    end
    stop_generator();
    read_reg(DROP_COUNT, value);
    note($sformatf("R1: %0d frames dropped at the full ring", value));
    set_ready(8'h01, READY_ALWAYS);
    conservation("R1 no frame lost at almost full", 1);
    check_empty("R1 no cell leaks");
    write_reg(WL_QUOTA + 0, 96);
    for (int w = 1; w < WAVELENGTHS; w++)
      write_reg(WL_QUOTA + w, 96);
    check_buffer_free("R1 no cell leaks");
    drops_at_full_rate();
  endtask

  // The hold ring holds 32 frames of a tuning ONU, so every frame of a second
  // tuning ONU is dropped. Such frames come back to back at 64 to 160 bytes,
  // and each first beat must find in_tready high, since the buffer stays
  // nearly empty. Then a frame of a stable ONU right behind 8 to 40 such drops
  // must leave its idle wavelength within 60 ns.
  task automatic drops_at_full_rate();
    string name;
    int lengths[5];
    int waits;
    int beats_offered;
    real start_ns;
    name = "frames dropped at a full ring at the full ingress rate";
    lengths = '{64, 65, 96, 97, 160};
    drain();
    map_onus({900, 901, 902}, {entry(1, -1, -1, -1, 2, 'h7000), entry(2, -1, -1, -1, 2, 'h7000),
                               entry(3)});
    write_reg(FRAME_COUNT, 0);
    set_ready(8'hFF, READY_ALWAYS);
    wait_quiet();
    for (int k = 0; k < 32; k++)
      void'(frame(900, 64));
    wait_ingress_idle();
    wait_ns(300.0);
    expect_reg(HOLD_ENTRIES, 32, name);
    foreach (lengths[i]) begin
      int count;
      count = lengths[i] == 64 ? 300 : 100;
      wait_quiet();
      waits = first_beat_waits;
      beats_offered = count * cells_of(lengths[i]);
      start_ns = $realtime;
      for (int k = 0; k < count; k++)
        void'(frame(901, lengths[i]));
      wait_ingress_idle();
      check(name, first_beat_waits == waits,
            $sformatf("%0d frames of %0d bytes: first beats waited %0d clk_400 cycles for in_tready, %0d beats in %0.1f ns",
                      count, lengths[i], first_beat_waits - waits, beats_offered, $realtime - start_ns));
    end
    for (int round = 0; round < 8; round++) begin
      int unsigned serial;
      int count;
      wait_quiet();
      count = round == 0 ? 28 : random_range(8, 40);
      for (int k = 0; k < count; k++)
        void'(frame(901, chance(75) ? 64 : random_range(65, 96)));
      serial = new_frame(902, random_range(64, 96));
      frames[serial].probe = 1;
      frames[serial].behind_drops = 1;
      send_frame(serial);
      wait_state(serial, FS_LEFT, "R7 first beat within 60 ns behind dropped frames");
    end
    write_reg(900, entry(1));
    write_reg(901, entry(2));
    conservation(name, 1);
    check_empty(name);
  endtask

  // Frames of 8 and 9 beats queued behind stalled framers, then the framers
  // hold tready high while more such frames come at the full ingress rate,
  // each backlog under 60 cells. Every frame that waits must start in the
  // cycle after the last beat of the frame ahead of it.
  task automatic short_frames_back_to_back(int onus[$]);
    write_reg(BUDGET_RELOAD, 'h3FFFF);
    tick();
    set_ready(8'hFF, READY_NEVER);
    wait_quiet();
    for (int k = 0; k < 20; k++)
      for (int w = 0; w < WAVELENGTHS; w++)
        void'(frame(onus[w], 64 + k % 2));
    wait_ingress_idle();
    wait_ns(200.0);
    for (int w = 0; w < WAVELENGTHS; w++)
      cell_limit[w] = 57;
    population = onus;
    gap_check = 1;
    set_ready(8'hFF, READY_ALWAYS);
    fork
      generator(SHORT);
    join_none
    wait_ns(2000.0);
    stop_generator();
    wait_quiet();
    gap_check = 0;
    for (int w = 0; w < WAVELENGTHS; w++)
      cell_limit[w] = 96;
    write_reg(BUDGET_RELOAD, 155468);
    tick();
    conservation("no idle cycle between back-to-back frames", 0);
  endtask

  // R3 and R4: the last free cells with every engine reading, and a writer behind the reader

  task automatic run_buffer();
    int onus[$];
    bit [31:0] words[$];
    bit [31:0] value;
    for (int w = 0; w < WAVELENGTHS; w++) begin
      onus.push_back(500 + w);
      words.push_back(entry(w));
    end
    onus.push_back(510);
    words.push_back(entry(1, -1, -1, -1, 2, 'h7000));
    map_onus(onus, words);

    // R4: pauses of in_tvalid inside frames on idle wavelengths
    set_ready(8'hFF, READY_ALWAYS);
    begin
      int unsigned serial;
      serial = new_frame(503, 1518);
      send_frame(serial, 0, 6, 80);
      serial = new_frame(504, 1518);
      send_frame(serial, 0, 2, 40);
      serial = new_frame(505, 700);
      send_frame(serial, 0, 1, 30);
      wait_quiet();
      for (int k = 0; k < 12; k++) begin
        serial = new_frame(500 + k % 8, random_range(64, 1518));
        send_frame(serial, 0, -1, 0, 30);
      end
      serial = new_frame(506, 1518, END_EARLY, 5);
      send_frame(serial, 0, 3, 30);
      serial = new_frame(507, 640, END_LATE, 3);
      send_frame(serial, 0, 2, 25);
      serial = new_frame(502, 64, END_EARLY, 1);
      send_frame(serial);
      serial = new_frame(501, 100, END_LATE, 1);
      send_frame(serial, 0, 3, 20);
      wait_quiet();
    end
    // short frames queued behind stalled framers leave back to back, and cells
    // written with idle ingress cycles between them are read long afterwards
    for (int round = 0; round < 2; round++) begin
      set_ready(8'hFF, READY_NEVER);
      wait_quiet();
      for (int k = 0; k < 6; k++)
        for (int w = 0; w < WAVELENGTHS; w++) begin
          int unsigned serial;
          serial = new_frame(500 + w, k % 4 == 3 ? 200 : 64 + 32 * (k % 2));
          send_frame(serial, round == 0 ? 0 : random_range(3, 40));
        end
      wait_ingress_idle();
      wait_ns(500.0);
      set_ready(8'hFF, round == 0 ? READY_ALWAYS : READY_RANDOM, 60);
      wait_ns(1000.0);
      set_ready(8'hFF, READY_ALWAYS);
      wait_quiet();
    end
    conservation("R4 short frames back to back", 0);
    short_frames_back_to_back(onus[0:7]);

    population = onus[0:7];
    fork
      generator(MIX, 64, 20, 10);
    join_none
    wait_ns(2000.0);
    stop_generator();
    conservation("R4 cut-through behind a paused writer", 0);
    read_reg(ABORT_COUNT, value);
    begin
      int aborts;
      aborts = 0;
      foreach (frames[serial])
        if (aborted(frames[serial]) && frames[serial].state == FS_LEFT)
          aborts++;
      check("R4 early and late tlast", value == aborts,
            $sformatf("ABORT_COUNT %0d, %0d aborted frames sent", value, aborts));
    end
    check_empty("R4 cut-through behind a paused writer");

    // R3: fill the quotas and the ring, then release every framer at once and
    // keep writing small frames into the last free cells
    for (int round = 0; round < 2; round++) begin
      set_ready(8'hFF, READY_NEVER);
      wait_quiet();
      for (int w = 0; w < WAVELENGTHS; w++) begin
        void'(frame(500 + w, 1518));
        void'(frame(500 + w, 1518));
      end
      for (int k = 0; k < 4; k++)
        void'(frame(510, 1518));
      wait_ingress_idle();
      wait_ns(200.0);
      for (int w = 0; w < WAVELENGTHS; w++)
        cell_limit[w] = 96;
      set_ready(8'hFF, round == 0 ? READY_ALWAYS : READY_RANDOM, 90);
      fork
        generator(SMALL);
      join_none
      for (int k = 0; k < 10; k++) begin
        wait_ns(150.0);
        void'(frame(510, 128));
      end
      stop_generator();
      write_reg(510, entry(1));
      set_ready(8'hFF, READY_ALWAYS);
      conservation("R3 last free cells with eight readers", 1);
      write_reg(510, entry(1, -1, -1, -1, 2, 'h7000));
    end
    check_empty("R3 last free cells with eight readers");

    // Frames dropped while they are still being written, two or three close
    // together so that both drain walkers work. A frame of 48 cells lost here
    // shows in the whole-buffer check below.
    for (int round = 0; round < 2; round++) begin
      for (int k = 0; k < 4; k++)
        void'(frame(510, 1518));
      wait_ingress_idle();
      expect_reg(HOLD_CELLS, 192, "R4 frames dropped while written");
      begin
        int unsigned serial;
        serial = new_frame(510, 1518);
        send_frame(serial, 0, 6 + 10 * round, 40 + 80 * round);
        serial = new_frame(510, 1518);
        send_frame(serial, 0, 3 + round, 20, round == 2 ? 30 : 0);
        if (round > 0) begin
          serial = new_frame(510, 1000 + 200 * round);
          send_frame(serial, 0, 2, 10);
        end
      end
      wait_ingress_idle();
      wait_ns(300.0);
      write_reg(510, entry(1));
      conservation("R4 frames dropped while written", 1);
      write_reg(510, entry(1, -1, -1, -1, 2, 'h7000));
    end
    check_empty("R4 frames dropped while written");
    check_buffer_free("R3 R4 whole buffer free afterwards");
  endtask

  // Every pair of wavelengths as a bonded set, after each pointer position. With
  // every framer ready and short frames, every wavelength of a set is eligible,
  // so the pick is the first of the set after the last dispatch.
  task automatic pick_sweep();
    int onus[$];
    bit [31:0] words[$];
    int unsigned serials[$];
    int expected[$];
    for (int a = 0; a < WAVELENGTHS; a++)
      for (int b = a + 1; b < WAVELENGTHS; b++) begin
        onus.push_back(840 + onus.size());
        words.push_back(entry(a, b));
      end
    map_onus(onus, words);
    set_ready(8'hFF, READY_ALWAYS);
    for (int start = 0; start < WAVELENGTHS; start++) begin
      foreach (onus[k]) begin
        int a;
        int b;
        a = words[k][2:0];
        b = words[k][5:3];
        void'(frame(800 + start, 64));
        serials.push_back(frame(onus[k], 64));
        expected.push_back((a - start + 7) % 8 < (b - start + 7) % 8 ? a : b);
        wait_ns(40.0);
      end
      wait_quiet();
    end
    foreach (serials[k])
      check("rotating pick over bonded sets", frames[serials[k]].state == FS_LEFT
            && frames[serials[k]].wl == expected[k],
            $sformatf("frame %0d of ONU %0d left on wl %0d, expected wl %0d", serials[k],
                      frames[serials[k]].onu, frames[serials[k]].wl, expected[k]));
  endtask

  // random: bonded and single ONUs, random framers, errors, ticks and reads

  task automatic run_random();
    int onus[$];
    bit [31:0] words[$];
    bit [31:0] value;
    for (int k = 0; k < 16; k++) begin
      onus.push_back(800 + k);
      words.push_back(entry(k % 8));
    end
    onus = {onus, 820, 821, 822, 823};
    words = {words, entry(0, 1), entry(2, 5, 7), entry(3, 4, 6, 1), entry(7, 6)};
    map_onus(onus, words);
    pick_sweep();
    population = onus;
    write_reg(BUDGET_RELOAD, 2500);
    for (int w = 0; w < WAVELENGTHS; w++) begin
      set_ready(8'(1 << w), READY_RANDOM, random_range(40, 100));
      cell_limit[w] = 64;
    end
    response_ready_mode = READY_RANDOM;
    response_ready_percent = 60;
    tick();
    fork
      ticker(1000.0);
      generator(MIX, 64, 5, 5);
    join_none
    for (int k = 0; k < 10; k++) begin
      wait_ns(500.0);
      read_reg(FRAME_COUNT, value);
      write_reg(1000 + k, entry(k % 8, (k + 3) % 8));
      expect_reg(1000 + k, entry(k % 8, (k + 3) % 8), "random configuration");
    end
    stop_generator();
    ticker_stop = 1;
    write_reg(BUDGET_RELOAD, 155468);
    tick();
    set_ready(8'hFF, READY_ALWAYS);
    conservation("random conservation", 1);
    check_empty("random conservation");
  endtask

  // Frames of one ONU decided in consecutive cycles. A packet of reads waits for
  // the stalled response stream, so four frames queue up behind it and reach the
  // scheduler back to back once the stream is released. Only the first may set
  // the retune mark or return the entry to stable, and the others see its
  // write-back.
  task automatic back_to_back(bit passed, string name);
    bit [31:0] marks_before;
    bit [31:0] count;
    int unsigned serials[$];
    int target;
    int wl;
    wl = passed ? 6 : 4;
    read_reg(FRAME_COUNT, count);
    write_reg(BACKLOG_THRESHOLD, passed ? 64 : 2);
    map_onus({90, 91}, {passed ? entry(6, -1, -1, -1, 2, count - 3) : entry(4), entry(wl)});
    set_ready(8'(1 << wl), READY_NEVER);
    void'(frame(91, 1518));
    wait_quiet();
    read_reg(RETUNE_COUNT, marks_before);
    response_ready_mode = READY_NEVER;
    for (int k = 0; k < 6; k++)
      add_read(WL_QUOTA + k, 96, 0, 0, 1, name);
    target = responses + send_packet();
    for (int k = 0; k < 4; k++)
      serials.push_back(frame(90, 64));
    wait_ingress_idle();
    wait_ns(100.0);
    response_ready_mode = READY_ALWAYS;
    wait_responses(target, name);
    wait_quiet();
    expect_reg(RETUNE_COUNT, passed ? marks_before : marks_before + 1, name);
    expect_reg(90, passed ? entry(6, -1, -1, -1, 0, count - 3) : entry(4, -1, -1, -1, 1), name);
    set_ready(8'hFF, READY_ALWAYS);
    wait_quiet();
    foreach (serials[k])
      check(name, frames[serials[k]].state == FS_LEFT && frames[serials[k]].wl == wl,
            $sformatf("frame %0d of ONU 90 did not leave on wl %0d", serials[k], wl));
  endtask

  // 100-byte frames for one wavelength until stopped
  bit train_stop;

  task automatic train(int target);
    while (!train_stop) begin
      @(negedge clk_800);
      if (outstanding_cells[target] + 4 <= 90 && ingress_queue.size() < 3)
        void'(frame(950 + target, 100));
    end
  endtask

  // Four-cell frames back to back on one wavelength while the other seven take
  // short frames, every framer ready. The engine then starts the cell chain of
  // the next frame before the last link of the one it sends has come back, so it
  // has two body requests in flight.
  task automatic four_cell_train(int target, real time_ns);
    population.delete();
    for (int w = 0; w < WAVELENGTHS; w++)
      if (w != target)
        population.push_back(950 + w);
    train_stop = 0;
    fork
      generator(SMALL);
      train(target);
    join_none
    wait_ns(time_ns);
    train_stop = 1;
    stop_generator();
  endtask

  // Wavelengths 1 to 6 take 65-byte frames with in_tvalid pauses while single
  // 64-byte frames come for the idle wavelengths 0 and 7, whose heads are
  // prefetched. A prefetch that meets the ingress write in its bank waits a
  // cycle, in which heads and critical body reads of the busy engines can
  // take both reads, and it must still be served.
  task automatic prefetch_beside_head_reads(int count);
    string name;
    int idle[2] = '{0, 7};
    name = "prefetched heads beside busy head reads";
    write_reg(BUDGET_RELOAD, 'h3FFFF);
    write_reg(BACKLOG_THRESHOLD, 1000);
    tick();
    population = {951, 952, 953, 954, 955, 956};
    fork
      generator(FIXED, 65, 0, 30);
    join_none
    wait_ns(500.0);
    for (int k = 0; k < count; k++) begin
      int unsigned serial;
      int w;
      real start;
      w = idle[k % 2];
      start = $realtime;
      while ((outstanding_frames[w] > 0 || egress_valid[w]) && $realtime - start < 2000.0)
        wait_cycles(1);
      if (outstanding_frames[w] > 0 || egress_valid[w]) begin
        check(name, 0, $sformatf("wl %0d still holds a frame 2 us after the previous one was sent to it", w));
        break;
      end
      wait_cycles(random_range(0, 40));
      serial = new_frame(950 + w, 64);
      frames[serial].probe = 1;
      send_frame(serial);
    end
    stop_generator();
    write_reg(BACKLOG_THRESHOLD, 64);
    write_reg(BUDGET_RELOAD, 155468);
    tick();
    conservation(name, 0);
  endtask

  // ABORT_COUNT past 512 and 1,024, and through the reset of each domain
  // alone, of which only rst_800_n clears it
  task automatic send_aborts(int count, inout int unsigned expected, input string name);
    bit [31:0] value;
    for (int k = 0; k < count; k++) begin
      if (k % 2 == 0)
        void'(frame(960 + k % 8, 64, END_EARLY, 1));
      else
        void'(frame(960 + k % 8, 64, END_LATE, 1));
      if (k % 128 == 127)
        wait_ingress_idle();
    end
    expected = (expected + count) & 'hFFFF;
    wait_quiet();
    read_reg(ABORT_COUNT, value, name);
    check(name, value == expected, $sformatf("ABORT_COUNT %0d, expected %0d", value, expected));
  endtask

  task automatic reset_keeps_aborts(bit [2:0] low, inout int unsigned expected, input string name);
    bit [31:0] value;
    wait_quiet();
    reset_pulse(low, 20.0, 0);
    wait_ready(name);
    if (low[2])
      expected = 0;
    read_reg(ABORT_COUNT, value, name);
    check(name, value == expected,
          $sformatf("ABORT_COUNT %0d after a reset of %03b, expected %0d", value, low, expected));
  endtask

  task automatic abort_count_check();
    string name;
    int onus[$];
    bit [31:0] words[$];
    bit [31:0] value;
    int unsigned expected;
    name = "ABORT_COUNT past 1,024 and through resets";
    for (int w = 0; w < WAVELENGTHS; w++) begin
      onus.push_back(960 + w);
      words.push_back(entry(w));
    end
    map_onus(onus, words);
    set_ready(8'hFF, READY_ALWAYS);
    wait_quiet();
    read_reg(ABORT_COUNT, value, name);
    expected = value;
    send_aborts(300, expected, name);
    reset_keeps_aborts(3'b010, expected, name);
    send_aborts(301, expected, name);
    reset_keeps_aborts(3'b001, expected, name);
    send_aborts(430, expected, name);
    reset_keeps_aborts(3'b100, expected, name);
    send_aborts(5, expected, name);
    conservation(name, 0);
  endtask

  task automatic run_overlap();
    int onus[$];
    bit [31:0] words[$];
    back_to_back(0, "back-to-back decisions of one ONU");
    back_to_back(1, "back-to-back decisions of one ONU");
    conservation("back-to-back decisions of one ONU", 0);

    for (int w = 0; w < WAVELENGTHS; w++) begin
      onus.push_back(950 + w);
      words.push_back(entry(w));
    end
    map_onus(onus, words);
    set_ready(8'hFF, READY_ALWAYS);
    for (int w = 0; w < WAVELENGTHS; w++)
      four_cell_train(w, 3000.0);
    conservation("four-cell frames back to back", 0);
    check_empty("four-cell frames back to back");
    prefetch_beside_head_reads(100);
    abort_count_check();
    run_case("first_body_before_head", "cells read after they are written, first body read before its head");
    body_read_before_head();
  endtask

  // Frames of one ONU wait behind a stalled framer and then leave back to
  // back, so that the engine's first body reads are granted before their
  // heads. Then a frame comes with in_tvalid low after its first or second
  // beat, on the idle wavelength with tready high: its cells may be read only
  // after they are written, and every byte must leave as it came.
  task automatic body_read_before_head();
    int unsigned serial;
    int onus[$];
    bit [31:0] words[$];
    onus.push_back(700);
    words.push_back(entry(0));
    map_onus(onus, words);
    population = onus;
    for (int round = 0; round < 6; round++) begin
      int count;
      set_ready(8'h01, READY_NEVER);
      wait_quiet();
      if (round == 0) begin
        void'(frame(700, 143));
        void'(frame(700, 64));
        void'(frame(700, 296));
      end else begin
        count = random_range(2, 5);
        for (int k = 0; k < count; k++)
          void'(frame(700, random_range(64, 400)));
      end
      wait_ingress_idle();
      wait_cycles(300);
      set_ready(8'h01, READY_RANDOM, 70);
      wait_quiet();
      set_ready(8'h01, READY_ALWAYS);
      if (round == 0) begin
        serial = new_frame(700, 168);
        send_frame(serial, 0, 1, 22);
      end else begin
        serial = new_frame(700, random_range(100, 400));
        send_frame(serial, 0, random_range(1, 2), random_range(8, 100));
      end
      wait_quiet();
    end
    conservation("cells read after they are written, first body read before its head", 0);
    check_empty("cells read after they are written, first body read before its head");
  endtask

  // run selection and the end of a run

  initial begin
    real limit_us;
    int lowest;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    seed_random(seed);
    note($sformatf("test %s, seed %0d, clk_800 period %0.3f ns", test, seed, period_ns));
    start();
    case (test)
      "workload": run_workload();
      "latency": run_latency();
      "tuning": run_tuning();
      "budget": run_budget();
      "config": run_config();
      "resets": run_resets();
      "align": run_align();
      "backpressure": run_backpressure();
      "oversubscribe": run_oversubscribe();
      "buffer": run_buffer();
      "random": run_random();
      "overlap": run_overlap();
      default: check("bench", 0, {"unknown test ", test});
    endcase
    finish_run();
  end

  task automatic finish_run();
    $display("FIGURE cycles %0d", edge_count);
    print_digest();
    report();
    if (errors == 0 && check_runs.size() > 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

endmodule
