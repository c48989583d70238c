// Divide clk_800 by two and four, phased by align.
// The state (div2, div4) steps 00 -> 11 -> 01 -> 10 -> 00, so clk_200 rises
// only together with clk_400. After the edge A that loads the align port
// register (align_seen, on the clk_800 leaves) high, both divided clocks rise
// on A+4 and every fourth edge after it, and clk_400 alone halfway between.
// The divider gets there by holding its state for 0 to 3 edges, so a divided
// pulse is only ever stretched, and before A+4 only clk_400 can rise, on A+2.
module dtm_divider (
  input  logic clk,
  input  logic align_seen,
  output logic div2_clk,
  output logic div4_clk,
  output logic mid_rise_next,
  output logic slow_rise_next
);

  // No functional reset: every state is legal and align sets the phase. The
  // initial block only keeps a four-state simulation out of X; synthesis
  // drops it.
  logic       div2;
  logic       div4;
  logic [1:0] hold_left;
  logic [1:0] hold_need;
  logic [1:0] hold_count;
  logic       hold;

  initial begin
    div2 = 1'b0;
    div4 = 1'b0;
    hold_left = 2'd0;
  end

  // holds owed at this edge, so that 00 is reached at edge A+3
  // align_seen is launched on the leaves, about 410 ps after this early branch
  // in run 013. The path has that offset as hold margin and gives it up from
  // its setup.
  assign hold_need = {~div4, ~div2};
  assign hold_count = align_seen ? hold_need : hold_left;
  assign hold = hold_count != 2'd0;

  always_ff @(posedge clk) begin
    if (hold)
      hold_left <= hold_count - 2'd1;
    else
      hold_left <= 2'd0;
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      div2 <= ~div2;
      div4 <= div4 ^ ~div2;
    end
  end

  // edge ahead is a divided rising edge
  assign mid_rise_next = !div2 && !hold;
  assign slow_rise_next = !div2 && !div4 && !hold;

  // clock outputs, the generated clocks are defined on these buffers
  BUFx2_ASAP7_75t_R u_div2_buf (
    .A (div2),
    .Y (div2_clk)
  );

  BUFx2_ASAP7_75t_R u_div4_buf (
    .A (div4),
    .Y (div4_clk)
  );

endmodule
