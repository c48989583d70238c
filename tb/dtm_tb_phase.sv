`timescale 1ns/1ps

// Watches on which clk_800 edges the divided-clock outputs change
module dtm_tb_phase
  import dtm_tb_pkg::*;
#(
  parameter int SLOW_BITS = 1
) (
  input logic                   clk_800,
  input logic                   in_tready,
  input logic [WAVELENGTHS-1:0] eg_tvalid,
  input logic [SLOW_BITS-1:0]   slow_outputs
);

  logic mid_before;
  logic [WAVELENGTHS-1:0] valid_before;
  logic [SLOW_BITS-1:0] slow_before;
  longint mid_changed = -100;
  longint slow_changed = -100;
  bit started;

  always @(negedge clk_800) begin
    longint e;
    e = edge_count;
    if (started && phase_valid) begin
      if (in_tready !== mid_before) begin
        check("align: outputs change on divided edges", edge_400(e),
              $sformatf("in_tready changed at clk_800 edge %0d, off the clk_400 phase", e));
        check("align: divided pulses never shortened", e - mid_changed >= 2,
              $sformatf("in_tready changed at edges %0d and %0d", mid_changed, e));
        mid_changed = e;
      end
      if (slow_outputs !== slow_before) begin
        check("align: outputs change on divided edges", edge_200(e),
              $sformatf("a clk_200 output changed at clk_800 edge %0d, off the clk_200 phase", e));
        check("align: divided pulses never shortened", e - slow_changed >= 4,
              $sformatf("clk_200 outputs changed at edges %0d and %0d", slow_changed, e));
        slow_changed = e;
      end
    end

    // edges of the last changes, for the exact checks of the align run
    if (in_tready === 1'b0 && mid_before === 1'b1)
      ready_fell_edge = e;
    if (in_tready === 1'b1 && mid_before === 1'b0)
      ready_rose_edge = e;
    for (int w = 0; w < WAVELENGTHS; w++)
      if (eg_tvalid[w] === 1'b0 && valid_before[w] === 1'b1)
        valid_fell_edge[w] = e;

    started = phase_valid;
    mid_before = in_tready;
    valid_before = eg_tvalid;
    slow_before = slow_outputs;
  end

endmodule
