`timescale 1ns/1ps

// Top of the Waterton-DTM testbench
module waterton_dtm_tb;
  import dtm_tb_pkg::*;

  logic clk_800 = 0;
  logic scan_clk = 0;
  logic rst_800_n;
  logic rst_400_n;
  logic rst_200_n;
  logic align;
  logic scan_mode;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic frame_tick;

  logic in_tvalid;
  logic in_tready;
  logic in_tlast;
  logic [21:0] in_tuser;
  logic [255:0] in_tdata;

  logic rsp_tvalid;
  logic rsp_tready;
  logic rsp_tlast;
  logic [31:0] rsp_tdata;

  logic [7:0] eg_tvalid;
  logic [7:0] eg_tready;
  logic [7:0] eg_tlast;
  logic [10:0] eg_tuser [8];
  logic [7:0] eg_tkeep [8];
  logic [63:0] eg_tdata [8];

  // clocks: clk_800 from +period_ns, scan_clk at 100 MHz with scan_mode low
  initial begin
    real period;
    if (!$value$plusargs("period_ns=%f", period))
      period = 1.25;
    period_ns = period;
    forever #(period / 2.0) clk_800 = ~clk_800;
  end

  initial forever #5.0 scan_clk = ~scan_clk;

  always @(clk_800)
    dtm_tb_pkg::clk = clk_800;

  always @(posedge clk_800)
    clock_edge();

  // watchdog
  initial begin
    real limit_us;
    if (!$value$plusargs("watchdog_us=%f", limit_us))
      limit_us = 150.0;
    #(limit_us * 1000.0);
    check("watchdog", 0, $sformatf("run still going after %0.1f us of simulated time", limit_us));
    print_digest();
    report();
    $display("BENCH FAIL");
    $finish;
  end

  waterton_dtm dut (
    .clk_800    (clk_800),
    .rst_800_n  (rst_800_n),
    .rst_400_n  (rst_400_n),
    .rst_200_n  (rst_200_n),
    .align      (align),
    .scan_clk   (scan_clk),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .in_tvalid  (in_tvalid),
    .in_tready  (in_tready),
    .in_tlast   (in_tlast),
    .in_tuser   (in_tuser),
    .in_tdata   (in_tdata),
    .rsp_tvalid (rsp_tvalid),
    .rsp_tready (rsp_tready),
    .rsp_tlast  (rsp_tlast),
    .rsp_tdata  (rsp_tdata),
    .frame_tick (frame_tick),
    .eg0_tvalid (eg_tvalid[0]),
    .eg0_tready (eg_tready[0]),
    .eg0_tlast  (eg_tlast[0]),
    .eg0_tuser  (eg_tuser[0]),
    .eg0_tkeep  (eg_tkeep[0]),
    .eg0_tdata  (eg_tdata[0]),
    .eg1_tvalid (eg_tvalid[1]),
    .eg1_tready (eg_tready[1]),
    .eg1_tlast  (eg_tlast[1]),
    .eg1_tuser  (eg_tuser[1]),
    .eg1_tkeep  (eg_tkeep[1]),
    .eg1_tdata  (eg_tdata[1]),
    .eg2_tvalid (eg_tvalid[2]),
    .eg2_tready (eg_tready[2]),
    .eg2_tlast  (eg_tlast[2]),
    .eg2_tuser  (eg_tuser[2]),
    .eg2_tkeep  (eg_tkeep[2]),
    .eg2_tdata  (eg_tdata[2]),
    .eg3_tvalid (eg_tvalid[3]),
    .eg3_tready (eg_tready[3]),
    .eg3_tlast  (eg_tlast[3]),
    .eg3_tuser  (eg_tuser[3]),
    .eg3_tkeep  (eg_tkeep[3]),
    .eg3_tdata  (eg_tdata[3]),
    .eg4_tvalid (eg_tvalid[4]),
    .eg4_tready (eg_tready[4]),
    .eg4_tlast  (eg_tlast[4]),
    .eg4_tuser  (eg_tuser[4]),
    .eg4_tkeep  (eg_tkeep[4]),
    .eg4_tdata  (eg_tdata[4]),
    .eg5_tvalid (eg_tvalid[5]),
    .eg5_tready (eg_tready[5]),
    .eg5_tlast  (eg_tlast[5]),
    .eg5_tuser  (eg_tuser[5]),
    .eg5_tkeep  (eg_tkeep[5]),
    .eg5_tdata  (eg_tdata[5]),
    .eg6_tvalid (eg_tvalid[6]),
    .eg6_tready (eg_tready[6]),
    .eg6_tlast  (eg_tlast[6]),
    .eg6_tuser  (eg_tuser[6]),
    .eg6_tkeep  (eg_tkeep[6]),
    .eg6_tdata  (eg_tdata[6]),
    .eg7_tvalid (eg_tvalid[7]),
    .eg7_tready (eg_tready[7]),
    .eg7_tlast  (eg_tlast[7]),
    .eg7_tuser  (eg_tuser[7]),
    .eg7_tkeep  (eg_tkeep[7]),
    .eg7_tdata  (eg_tdata[7])
  );

  dtm_tb_tests tests (
    .clk_800    (clk_800),
    .in_tready  (in_tready),
    .rst_800_n  (rst_800_n),
    .rst_400_n  (rst_400_n),
    .rst_200_n  (rst_200_n),
    .align      (align),
    .frame_tick (frame_tick),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in)
  );

  dtm_tb_ingress ingress (
    .clk_800   (clk_800),
    .in_tready (in_tready),
    .in_tvalid (in_tvalid),
    .in_tlast  (in_tlast),
    .in_tuser  (in_tuser),
    .in_tdata  (in_tdata)
  );

  for (genvar w = 0; w < 8; w++) begin : framer
    dtm_tb_egress #(.WL(w)) egress (
      .clk_800   (clk_800),
      .tvalid    (eg_tvalid[w]),
      .tready    (eg_tready[w]),
      .tlast     (eg_tlast[w]),
      .tuser     (eg_tuser[w]),
      .tkeep     (eg_tkeep[w]),
      .tdata     (eg_tdata[w])
    );
  end

  dtm_tb_response response (
    .clk_800    (clk_800),
    .rsp_tvalid (rsp_tvalid),
    .rsp_tready (rsp_tready),
    .rsp_tlast  (rsp_tlast),
    .rsp_tdata  (rsp_tdata)
  );

  // every clk_200 output of the block, for the edge watcher
  logic [8 * 85 + 34 - 1:0] slow_outputs;

  always_comb begin
    for (int w = 0; w < 8; w++)
      slow_outputs[85 * w +: 85] = {eg_tvalid[w], eg_tlast[w], eg_tuser[w], eg_tkeep[w], eg_tdata[w]};
    slow_outputs[8 * 85 +: 34] = {rsp_tvalid, rsp_tlast, rsp_tdata};
  end

  dtm_tb_phase #(.SLOW_BITS(8 * 85 + 34)) phase (
    .clk_800      (clk_800),
    .in_tready    (in_tready),
    .eg_tvalid    (eg_tvalid),
    .slow_outputs (slow_outputs)
  );

endmodule
