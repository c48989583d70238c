`timescale 1ns/1ps

// Shared state of the Waterton-DTM testbench: clock phase, frames, scoreboard and checks
package dtm_tb_pkg;

  localparam int WAVELENGTHS = 8;
  localparam int CELLS = 1024;
  localparam real LATENCY_NS = 60.0;
  // the latency table of the plan, head prefetched at dispatch
  localparam real IDLE_BLOCK_NS = 45.0;

  // register map
  localparam int FRAME_COUNT = 'h1000;
  localparam int BUDGET_RELOAD = 'h1001;
  localparam int BACKLOG_THRESHOLD = 'h1002;
  localparam int HOLD_QUOTA = 'h1003;
  localparam int WL_QUOTA = 'h1010;
  localparam int BUDGET = 'h1020;
  localparam int CELLS_HELD = 'h1030;
  localparam int DROP_COUNT = 'h1040;
  localparam int ABORT_COUNT = 'h1041;
  localparam int LENGTH_ERROR_COUNT = 'h1042;
  localparam int RETUNE_COUNT = 'h1043;
  localparam int CONFIG_ERROR_COUNT = 'h1044;
  localparam int HOLD_ENTRIES = 'h1045;
  localparam int HOLD_CELLS = 'h1046;

  // frame endings
  localparam int END_NORMAL = 0;
  localparam int END_EARLY = 1;
  localparam int END_LATE = 2;

  // frame states
  localparam int FS_QUEUED = 0;
  localparam int FS_INGRESS = 1;
  localparam int FS_SENT = 2;
  localparam int FS_LEAVING = 3;
  localparam int FS_LEFT = 4;
  localparam int FS_VOID = 5;
  localparam int FS_DISCARD = 6;
  localparam int FS_WAIVED = 7;

  // framer ready modes
  localparam int READY_ALWAYS = 0;
  localparam int READY_NEVER = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_LINE = 3;
  localparam int READY_ONE_BEAT = 4;

  // packet kinds
  localparam int PK_FRAME = 0;
  localparam int PK_CONFIG = 1;

  // clock and phase

  real period_ns = 1.25;
  bit clk;
  longint edge_count;
  longint phase_origin;
  longint phase_from;
  longint phase_old_origin;
  bit phase_valid;

  // clk_800 edges of the last in_tready and egress tvalid changes, from the edge watcher
  longint ready_fell_edge = -1;
  longint ready_rose_edge = -1;
  longint valid_fell_edge[WAVELENGTHS];

  function automatic bit on_phase(longint e, int ratio);
    longint origin;
    if (!phase_valid)
      return 0;
    if (e >= phase_from)
      origin = phase_origin;
    else if (e <= phase_from - ratio)
      origin = phase_old_origin;
    else
      return 0;
    return ((e - origin) % ratio + ratio) % ratio == 0;
  endfunction

  function automatic bit edge_400(longint e);
    return on_phase(e, 2);
  endfunction

  function automatic bit edge_200(longint e);
    return on_phase(e, 4);
  endfunction

  function automatic real edge_time(longint e);
    return $realtime + (e - edge_count) * period_ns;
  endfunction

  task automatic wait_edges(int count);
    repeat (count) @(posedge clk);
  endtask

  // random numbers, our own generator so that a seed means the same run everywhere

  bit [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void seed_random(int unsigned seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ ({32'd0, seed} * 64'hD1B5_4A32_D192_ED03);
    if (random_state == 0)
      random_state = 1;
  endfunction

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int random_range(int low, int high);
    int unsigned span;
    span = high - low + 1;
    return low + int'(random32() % span);
  endfunction

  function automatic bit chance(int percent);
    return random32() % 100 < percent;
  endfunction

  // checks

  int errors;
  int check_runs[string];
  int check_errors[string];
  string current_check = "bench";
  localparam int PRINT_LIMIT = 12;

  function automatic void check(string name, bit ok, string message);
    if (!check_runs.exists(name)) begin
      check_runs[name] = 0;
      check_errors[name] = 0;
    end
    check_runs[name]++;
    if (!ok) begin
      check_errors[name]++;
      errors++;
      if (check_errors[name] <= PRINT_LIMIT)
        $display("%0.3f ns ERROR [%s] %s", $realtime, name, message);
      if (check_errors[name] == PRINT_LIMIT)
        $display("%0.3f ns [%s] further errors of this check are counted only", $realtime, name);
    end
  endfunction

  function automatic void note(string message);
    $display("%0.3f ns %s", $realtime, message);
  endfunction

  // frame data: the serial in bytes 0 to 3, then a hash of serial and index

  function automatic bit [7:0] frame_byte(int unsigned serial, int index);
    bit [31:0] x;
    if (index < 4)
      return serial[8 * index +: 8];
    x = serial * 32'h9E37_79B1 + index * 32'h85EB_CA6B;
    x ^= x >> 15;
    x *= 32'h2C1B_3C6D;
    x ^= x >> 12;
    return x[7:0];
  endfunction

  function automatic bit [63:0] frame_word(int unsigned serial, int beat);
    bit [63:0] word;
    for (int k = 0; k < 8; k++)
      word[8 * k +: 8] = frame_byte(serial, 8 * beat + k);
    return word;
  endfunction

  function automatic int cells_of(int length);
    return (length + 31) / 32;
  endfunction

  // frames

  typedef struct {
    int unsigned serial;
    int onu;
    int length;
    int ending;
    int count;
    bit bad_length;
    bit [7:0] allowed;
    int state;
    int wl;
    int beats_in;
    real time_in;
    real time_out;
    int epoch;
    int flush_epoch;
    bit probe;
    bit behind_reads;
    bit behind_drops;
    bit idle_block;
    bit counted;
    bit outstanding;
  } frame_t;

  frame_t frames[int unsigned];
  int unsigned next_serial = 1;
  int unsigned last_serial_on[int];

  function automatic bit aborted(frame_t f);
    return f.ending != END_NORMAL;
  endfunction

  // bytes of the frame that carry its own data; an early tlast pads with zeros
  function automatic int data_bytes(frame_t f);
    if (f.ending == END_EARLY)
      return 32 * f.count;
    return f.length;
  endfunction

  function automatic int ingress_beats(frame_t f);
    int beats;
    beats = f.bad_length ? (f.length < 32 ? 1 : cells_of(f.length)) : cells_of(f.length);
    if (f.ending == END_EARLY)
      return f.count;
    if (f.ending == END_LATE)
      return beats + f.count;
    return beats;
  endfunction

  // ingress packets

  typedef struct {
    int kind;
    int ticket;
    int unsigned serial;
    int gap;
    int commands;
    int pause_beat;
    int pause_cycles;
    int pause_percent;
  } packet_t;

  packet_t ingress_queue[$];
  int packets_queued;
  bit packets_done[int];
  bit ingress_busy;
  int first_beat_waits;
  bit ingress_open;

  // the bench's own account of cells in use: reserved at the first beat, released
  // when the last beat leaves or a flush clears the datapath
  int cells_in_use;
  int outstanding_cells[WAVELENGTHS];
  int outstanding_frames[WAVELENGTHS];
  int unsigned wl_queue[WAVELENGTHS][$];

  function automatic bit ingress_idle();
    return ingress_queue.size() == 0 && !ingress_busy;
  endfunction

  function automatic bit single_wavelength(bit [7:0] allowed);
    return $countones(allowed) == 1;
  endfunction

  function automatic int lowest_wavelength(bit [7:0] allowed);
    for (int w = 0; w < WAVELENGTHS; w++)
      if (allowed[w])
        return w;
    return -1;
  endfunction

  // A frame whose wavelength the bench knows counts as waiting on it from
  // LATENCY_NS after its first ingress beat until its last beat leaves.
  function automatic bit wavelength_waiting(int wl, real now);
    while (wl_queue[wl].size() > 0 && frames[wl_queue[wl][0]].state >= FS_LEFT)
      void'(wl_queue[wl].pop_front());
    if (wl_queue[wl].size() == 0)
      return 0;
    return frames[wl_queue[wl][0]].time_in + LATENCY_NS <= now;
  endfunction

  function automatic void release_cells(int unsigned serial);
    int wl;
    wl = lowest_wavelength(frames[serial].allowed);
    if (frames[serial].counted)
      cells_in_use -= cells_of(frames[serial].length);
    if (frames[serial].outstanding) begin
      outstanding_cells[wl] -= cells_of(frames[serial].length);
      outstanding_frames[wl]--;
    end
    frames[serial].counted = 0;
    frames[serial].outstanding = 0;
  endfunction

  // called by the ingress driver when the first beat of a frame moves
  function automatic void frame_accepted(int unsigned serial, real now);
    frames[serial].state = FS_INGRESS;
    frames[serial].time_in = now;
    frames[serial].epoch = reset_epoch;
    if (frames[serial].bad_length) begin
      frames[serial].state = FS_DISCARD;
      return;
    end
    cells_in_use += cells_of(frames[serial].length);
    frames[serial].counted = 1;
    if (single_wavelength(frames[serial].allowed))
      wl_queue[lowest_wavelength(frames[serial].allowed)].push_back(serial);
  endfunction

  // traffic accounting for the generators, counted from the moment a frame is queued
  function automatic void count_outstanding(int unsigned serial);
    int wl;
    wl = lowest_wavelength(frames[serial].allowed);
    if (single_wavelength(frames[serial].allowed) && !frames[serial].bad_length) begin
      frames[serial].outstanding = 1;
      outstanding_cells[wl] += cells_of(frames[serial].length);
      outstanding_frames[wl]++;
    end
  endfunction

  // resets

  int reset_epoch;
  bit reset_window;
  bit [2:0] reset_pins = 3'b000;
  real reset_fall_time;
  real reset_rise_time;
  real flush_end_time;
  bit reset_closed;
  bit reset_has_200;
  bit reset_all_together;
  bit all_reset_counted;
  int all_reset_count;
  bit reopen_pending;
  localparam real CLOSE_NS = 20.0;
  localparam real FLUSH_END_MIN_NS = 31.0;
  localparam real FLUSH_END_MAX_NS = 36.0;

  // expected reads, checked by the response monitor in order
  typedef struct {
    int addr;
    bit [31:0] data;
    int tolerance;
    bit unknown;
    bit check;
    bit either;
    bit [31:0] other;
    string name;
  } read_t;

  read_t read_queue[$];

  typedef struct {
    bit [49:0] word;
    bit is_read;
    read_t read;
  } command_t;

  command_t command_queue[$];
  int responses;

  // Responses to reads taken before a reset, which may come after its flush
  // where a run allows it. The response monitor counts and skips them.
  bit stale_responses_allowed;
  int stale_responses;
  bit [31:0] last_read_data;

  function automatic bit known_address(int addr);
    return addr < 1024
        || (addr >= FRAME_COUNT && addr <= HOLD_QUOTA)
        || (addr >= WL_QUOTA && addr < WL_QUOTA + 8)
        || (addr >= BUDGET && addr < BUDGET + 8)
        || (addr >= CELLS_HELD && addr < CELLS_HELD + 8)
        || (addr >= DROP_COUNT && addr <= HOLD_CELLS);
  endfunction

  // Void every frame that has not started to leave: the flush discards it.
  function automatic void flush_datapath();
    foreach (frames[serial]) begin
      if (frames[serial].state == FS_INGRESS || frames[serial].state == FS_SENT) begin
        frames[serial].state = FS_VOID;
        frames[serial].flush_epoch = reset_epoch;
      end
    end
    read_queue.delete();
  endfunction

  function automatic void flush_done();
    foreach (frames[serial])
      if (frames[serial].state != FS_QUEUED)
        release_cells(serial);
    for (int w = 0; w < WAVELENGTHS; w++)
      wl_queue[w].delete();
  endfunction

  // A reset of all three domains clears the open-packet state of every port. We
  // count it when the ports close, because until then a packet may go on.
  function automatic void count_all_reset();
    if (reset_all_together && reset_closed && !all_reset_counted) begin
      all_reset_counted = 1;
      all_reset_count++;
    end
  endfunction

  // called whenever the bench drives the reset pins (800, 400, 200 from the left)
  function automatic void reset_pins_driven(bit [2:0] pins);
    if (pins != 3'b111 && !reset_window) begin
      reset_window = 1;
      reset_fall_time = $realtime;
      reset_closed = 0;
      reset_has_200 = 0;
      reset_all_together = 0;
      all_reset_counted = 0;
      reset_epoch++;
    end
    if (pins == 3'b000)
      reset_all_together = 1;
    count_all_reset();
    if (!pins[0])
      reset_has_200 = 1;
    if (pins == 3'b111 && reset_pins != 3'b111)
      reset_rise_time = $realtime;
    reset_pins = pins;
  endfunction

  // Every port closes 20 ns after the first pin falls. The flush ends on the
  // clk_200 edge between 31 and 36 ns after the last pin rises; the pins move a
  // quarter period after a clk_800 edge, so exactly one clk_200 edge lies there.
  function automatic bit ports_closed_at(real t);
    return reset_window && t > reset_fall_time + CLOSE_NS;
  endfunction

  function automatic bit flush_edge(longint e, real t);
    return reset_window && reset_pins == 3'b111 && edge_200(e)
        && t > reset_rise_time + FLUSH_END_MIN_NS && t < reset_rise_time + FLUSH_END_MAX_NS;
  endfunction

  // called on every clk_800 rising edge by the top
  function automatic void clock_edge();
    real now;
    edge_count++;
    now = $realtime;
    if (reset_window && !reset_closed && now > reset_fall_time + CLOSE_NS) begin
      reset_closed = 1;
      count_all_reset();
      flush_datapath();
    end
    if (reset_closed && flush_edge(edge_count, now)) begin
      reset_window = 0;
      flush_end_time = now;
      reopen_pending = 1;
      flush_done();
    end
  endfunction

  // egress bookkeeping

  int unsigned observed[WAVELENGTHS][$];
  int unsigned expected[WAVELENGTHS][$];
  bit monitor_off[WAVELENGTHS];
  int ready_mode[WAVELENGTHS];
  int ready_percent[WAVELENGTHS];
  int response_ready_mode;
  int response_ready_percent = 100;
  int response_beats;
  int response_beats_mark;
  bit egress_valid[WAVELENGTHS];

  // the rule of back-to-back frames, checked only where a run sets it
  bit gap_check;

  // line rate and ingress rate accounting
  bit measure;
  bit [7:0] measure_mask = 8'hFF;
  longint rate_ready_cycles[WAVELENGTHS];
  longint rate_beats[WAVELENGTHS];
  longint ingress_room_cycles;
  longint ingress_room_beats;
  real worst_first_beat_ns;
  int probes_seen;
  real worst_idle_block_ns;
  int idle_block_seen;

  // Lost ready cycles: tready high and a beat owed, but tvalid low. We keep the
  // first one of each wavelength since the last clear, for the messages.
  longint lost_cycles[WAVELENGTHS];
  longint lost_since_clear[WAVELENGTHS];
  real first_lost_ns[WAVELENGTHS];
  int unsigned first_lost_serial[WAVELENGTHS];
  int first_lost_beat[WAVELENGTHS];

  function automatic void lost_ready_cycle(int wl, real now, int unsigned serial, int beat);
    lost_cycles[wl]++;
    lost_since_clear[wl]++;
    if (lost_since_clear[wl] == 1) begin
      first_lost_ns[wl] = now;
      first_lost_serial[wl] = serial;
      first_lost_beat[wl] = beat;
    end
  endfunction

  function automatic void clear_lost();
    for (int w = 0; w < WAVELENGTHS; w++)
      lost_since_clear[w] = 0;
  endfunction

  function automatic longint total_lost();
    longint total = 0;
    for (int w = 0; w < WAVELENGTHS; w++)
      total += lost_cycles[w];
    return total;
  endfunction

  function automatic void clear_rates();
    for (int w = 0; w < WAVELENGTHS; w++) begin
      rate_ready_cycles[w] = 0;
      rate_beats[w] = 0;
    end
    ingress_room_cycles = 0;
    ingress_room_beats = 0;
  endfunction

  function automatic real line_rate(bit [7:0] mask, output int lowest);
    real worst = 1000.0;
    lowest = -1;
    for (int w = 0; w < WAVELENGTHS; w++) begin
      real rate;
      if (!mask[w] || rate_ready_cycles[w] == 0)
        continue;
      rate = 100.0 * real'(rate_beats[w]) / real'(rate_ready_cycles[w]);
      if (rate < worst) begin
        worst = rate;
        lowest = w;
      end
    end
    return worst;
  endfunction

  function automatic real ingress_rate();
    if (ingress_room_cycles == 0)
      return 0.0;
    return 100.0 * real'(ingress_room_beats) / real'(ingress_room_cycles);
  endfunction

  // Digest of every beat taken at the egress and response ports, each with
  // the clk_800 edge that took it. We add the beats' hashes, so beats taken
  // on one edge count the same in any process order.
  localparam int RESPONSE_PORT = WAVELENGTHS;

  longint unsigned beat_digest;
  longint beats_digested;

  function automatic longint unsigned mix64(longint unsigned x);
    x ^= x >> 30;
    x *= 64'hBF58_476D_1CE4_E5B9;
    x ^= x >> 27;
    x *= 64'h94D0_49BB_1331_11EB;
    x ^= x >> 31;
    return x;
  endfunction

  function automatic void digest_beat(int port, longint e, bit [83:0] beat);
    longint unsigned x;
    x = mix64(64'(e) ^ (64'(port) << 56));
    x = mix64(x ^ beat[63:0]);
    x = mix64(x ^ {44'd0, beat[83:64]});
    beat_digest += x;
    beats_digested++;
  endfunction

  function automatic void print_digest();
    $display("DIGEST %016h over %0d beats", beat_digest, beats_digested);
  endfunction

  // summary

  function automatic void report();
    foreach (check_runs[name])
      $display("CHECK %-44s %s (%0d checked, %0d failed)", name,
               check_errors[name] == 0 ? "pass" : "FAIL", check_runs[name], check_errors[name]);
  endfunction

endpackage
