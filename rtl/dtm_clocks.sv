// Clocks, resets and flush sequencing for the three domains.
// clk_800 drives the divider directly and reaches the block through a root
// mux; the divided clocks get their own root muxes. Every reset pin is
// synchronized into clk_800, and a sequencer there turns any reset into
// close and flush levels for all three domains. The closes rise 10, 5 and
// 2.5 ns before the flushes, all flushes rise together and all six fall
// together, one clk_200 cycle after the common edge where the request ends.
module dtm_clocks (
  input  logic clk_800,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic align,
  input  logic rst_800_n,
  input  logic rst_400_n,
  input  logic rst_200_n,
  output logic clk_fast,
  output logic clk_mid,
  output logic clk_slow,
  output logic close_800,
  output logic flush_800,
  output logic own_800,
  output logic close_400,
  output logic flush_400,
  output logic all_400,
  output logic close_200,
  output logic flush_200,
  output logic own_200,
  output logic all_200
);

  // common edges, in clk_200 cycles, that a flush outlasts the last sampled reset
  localparam logic [2:0] FLUSH_TAIL = 3'd5;

  // divider and root muxes
  logic div2_clk;
  logic div4_clk;
  logic mid_rise_next;
  logic slow_rise_next;

  dtm_divider u_divider (
    .clk            (clk_800),
    .align          (align),
    .div2_clk       (div2_clk),
    .div4_clk       (div4_clk),
    .mid_rise_next  (mid_rise_next),
    .slow_rise_next (slow_rise_next)
  );

  dtm_clock_mux u_mux_fast (
    .clk_in    (clk_800),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk_fast)
  );

  dtm_clock_mux u_mux_mid (
    .clk_in    (div2_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk_mid)
  );

  dtm_clock_mux u_mux_slow (
    .clk_in    (div4_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk_slow)
  );

  // reset synchronizers
  logic [2:0] pins_n_fast;
  logic       rst_200_n_slow;

  dtm_sync #(.WIDTH(3)) u_reset_sync_fast (
    .clk (clk_fast),
    .d   ({rst_200_n, rst_400_n, rst_800_n}),
    .q   (pins_n_fast)
  );

  dtm_sync u_reset_sync_slow (
    .clk (clk_slow),
    .d   (rst_200_n),
    .q   (rst_200_n_slow)
  );

  assign own_800 = !pins_n_fast[0];
  assign own_200 = !rst_200_n_slow;

  // all three resets together
  logic all_fast;

  // We update all_fast only on edges where no divided clock rises, so that
  // zero-delay simulation captures it on the same edge as the silicon.
  always_ff @(posedge clk_fast) begin
    if (!mid_rise_next)
      all_fast <= pins_n_fast == 3'b000;
  end

  always_ff @(posedge clk_mid) begin
    all_400 <= all_fast;
  end

  always_ff @(posedge clk_slow) begin
    all_200 <= all_fast;
  end

  // flush request, sampled on common edges
  logic       any_reset;
  logic       request;
  logic [2:0] tail_count;
  logic [2:0] stage;

  assign any_reset = pins_n_fast != 3'b111;
  assign request = any_reset || tail_count != 3'd0;

  always_ff @(posedge clk_fast) begin
    if (slow_rise_next) begin
      if (any_reset)
        tail_count <= FLUSH_TAIL;
      else if (tail_count != 3'd0)
        tail_count <= tail_count - 3'd1;
    end
  end

  // stage[n] rises n common edges after stage[0] and falls with it
  always_ff @(posedge clk_fast) begin
    if (slow_rise_next) begin
      stage[0] <= request;
      stage[1] <= request && stage[0];
      stage[2] <= request && stage[1];
    end
  end

  // Delay lines place each source one clk_800 cycle after a divided edge,
  // so every capture below happens exactly one edge later in both zero-delay
  // simulation and silicon, and all the levels fall together.
  logic       close_slow_source;
  logic [2:0] close_mid_delay;
  logic [3:0] flush_delay;

  always_ff @(posedge clk_fast) begin
    close_slow_source <= stage[0];
    close_mid_delay <= {close_mid_delay[1:0], stage[1]};
    flush_delay <= {flush_delay[2:0], stage[2]};
    close_800 <= flush_delay[0] || flush_delay[2];
  end

  assign flush_800 = flush_delay[3];

  always_ff @(posedge clk_mid) begin
    close_400 <= close_mid_delay[2];
    flush_400 <= flush_delay[2];
  end

  always_ff @(posedge clk_slow) begin
    close_200 <= close_slow_source;
    flush_200 <= flush_delay[0];
  end

endmodule
