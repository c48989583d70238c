// Clocks, resets and flush sequencing for the three domains.
// clk_800 drives the divider directly on an early branch and reaches the
// block through a root mux, and the divided clocks get their own root muxes.
// The divider's edge predictions enter the clk_800 leaves only through two
// falling-edge flops, which give every enable of the sequencer. Every reset
// pin is synchronized into clk_800, where a sequencer turns any reset into the
// close, flush and reset levels of all three domains.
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
  output logic rise_400,
  output logic rise_200,
  output logic close_800,
  output logic flush_800,
  output logic own_800,
  output logic all_800,
  output logic close_400,
  output logic flush_400,
  output logic all_400,
  output logic close_200,
  output logic flush_200,
  output logic own_200,
  output logic all_200
);

  // clk_800 edges from the synchronized release to the last edge of the request
  localparam logic [4:0] QUIET_EDGES = 5'd19;

  // align port register
  // The divider takes align from this leaf register, so that the port is
  // registered on the leaves like every other clk_800 input. The initial
  // value, as in the divider, only keeps four-state simulation out of X.
  logic align_fast;

  initial align_fast = 1'b0;

  always_ff @(posedge clk_fast) begin
    align_fast <= align;
  end

  // divider and root muxes
  logic div2_clk;
  logic div4_clk;
  logic mid_rise_next;
  logic slow_rise_next;

  dtm_divider u_divider (
    .clk            (clk_800),
    .align_seen     (align_fast),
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

  // divider predictions on the leaves
  // The divider runs about 410 ps ahead of these leaves (run 013), so its
  // outputs would miss hold at any rising-edge leaf register. We sample them
  // on the falling edge instead, which leaves half a cycle less that offset
  // as hold margin and half a cycle of setup into the enables below. The scan
  // swap makes only rising-edge scan flops, so these two stay out of the chains.
  logic mid_rise_fast;
  logic slow_rise_fast;

  always_ff @(negedge clk_fast) begin
    mid_rise_fast <= mid_rise_next;
    slow_rise_fast <= slow_rise_next;
  end

  assign rise_400 = mid_rise_fast;
  assign rise_200 = slow_rise_fast;

  // reset synchronizer
  logic [2:0] pins_n_fast;

  dtm_sync #(.WIDTH(3)) u_reset_sync_fast (
    .clk (clk_fast),
    .d   ({rst_200_n, rst_400_n, rst_800_n}),
    .q   (pins_n_fast)
  );

  // own reset of clk_200
  // We pass rst_200_n through the fast synchronizer and one capture, so the
  // egress and response ports drop valid within 9 ns of the pin. A second
  // synchronizer on clk_200 would take up to 10 ns more.
  logic own_fast;

  always_ff @(posedge clk_fast) begin
    if (!slow_rise_fast)
      own_fast <= !pins_n_fast[2];
  end

  always_ff @(posedge clk_slow) begin
    own_200 <= own_fast;
  end

  // all three resets together
  logic all_fast;

  // We update all_fast only on edges where no divided clock rises, so that
  // zero-delay simulation captures it on the same edge as the silicon.
  always_ff @(posedge clk_fast) begin
    if (!mid_rise_fast)
      all_fast <= pins_n_fast == 3'b000;
  end

  always_ff @(posedge clk_mid) begin
    all_400 <= all_fast;
  end

  always_ff @(posedge clk_slow) begin
    all_200 <= all_fast;
  end

  assign all_800 = all_fast;

  // flush request, sampled on common edges
  // We count the quiet tail in clk_800 edges rather than in common edges, so
  // the flush ends on the first clk_200 edge at least 30 ns after the
  // synchronizer releases, whatever the phase of the release.
  logic       any_reset;
  logic       request;
  logic [4:0] quiet_count;
  logic [2:0] stage;

  assign any_reset = pins_n_fast != 3'b111;
  assign request = any_reset || quiet_count != QUIET_EDGES;

  always_ff @(posedge clk_fast) begin
    if (any_reset)
      quiet_count <= '0;
    else if (quiet_count != QUIET_EDGES)
      quiet_count <= quiet_count + 5'd1;
  end

  // stage[n] rises n common edges after stage[0] and falls with it
  always_ff @(posedge clk_fast) begin
    if (slow_rise_fast) begin
      stage[0] <= request;
      stage[1] <= request && stage[0];
      stage[2] <= request && stage[1];
    end
  end

  // Delay lines place each source one clk_800 cycle after a divided edge,
  // so every capture below happens exactly one edge later in both zero-delay
  // simulation and silicon, and all the levels fall together.
  logic [3:0] flush_delay;

  always_ff @(posedge clk_fast) begin
    flush_delay <= {flush_delay[2:0], stage[2]};
  end

  // close level of clk_800, from the request to the edge that ends the flush
  always_ff @(posedge clk_fast) begin
    close_800 <= request || flush_delay[2];
  end

  assign flush_800 = flush_delay[3];

  // own reset of clk_800, held back to the flush
  // The scheduler decides frames taken before the close until the flush
  // begins, so we apply the reset on the edge that starts the flush and keep it
  // until the flush ends. A pin that is low at any time before then counts.
  logic own_request;

  always_ff @(posedge clk_fast) begin
    if (!pins_n_fast[0])
      own_request <= 1'b1;
    else if (flush_delay[3] && !flush_delay[2])
      own_request <= 1'b0;
  end

  always_ff @(posedge clk_fast) begin
    own_800 <= (own_request || !pins_n_fast[0]) && flush_delay[2];
  end

  always_ff @(posedge clk_mid) begin
    flush_400 <= flush_delay[2];
  end

  always_ff @(posedge clk_slow) begin
    flush_200 <= flush_delay[0];
  end

  // port close, straight from the request
  // The request is held on until the flush delay line has emptied, so that
  // close_400 and close_200 fall on the same edge as the flushes.
  logic close_divided;

  always_ff @(posedge clk_fast) begin
    if (!mid_rise_fast)
      close_divided <= request || flush_delay[1];
  end

  always_ff @(posedge clk_mid) begin
    close_400 <= close_divided;
  end

  always_ff @(posedge clk_slow) begin
    close_200 <= close_divided;
  end

endmodule
