// Frame tick input register and toggle toward the scheduler
module dtm_tick (
  input  logic clk,
  input  logic frame_tick,
  output logic tick_toggle
);

  logic tick_in;

  // The toggle needs no reset, only a defined start for four-state
  // simulation: a reset here would look like a tick to the scheduler.
  initial begin
    tick_toggle = 1'b0;
  end

  always_ff @(posedge clk) begin
    tick_in <= frame_tick;
  end

  always_ff @(posedge clk) begin
    if (tick_in)
      tick_toggle <= !tick_toggle;
  end

endmodule
