// Root clock select, scan_clk in shift mode
module dtm_clock_mux (
  input  logic clk_in,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic clk_out
);

  logic func_mode;

  // kit cells by name, because the constraints refer to u_mux and u_inv
  INVx2_ASAP7_75t_R u_inv (
    .A (scan_mode),
    .Y (func_mode)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk_in),
    .A2 (func_mode),
    .B1 (scan_clk),
    .B2 (scan_mode),
    .Y  (clk_out)
  );

endmodule
