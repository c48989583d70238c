`timescale 1ns/1ps

// Four-state reset check: no control output may be X or Z after a reset
module fourstate_tb;

  // clk_800 half period, then lengths in clk_800 cycles (20, 400 and 40 ns)
  localparam real HALF_PERIOD = 0.625;
  localparam int RESET_CYCLES = 16;
  localparam int RUN_CYCLES = 320;
  localparam int SETTLE_CYCLES = 32;
  localparam int CONTROL_COUNT = 35;

  logic         clk_800 = 1'b0;
  logic         rst_800_n = 1'b0;
  logic         rst_400_n = 1'b0;
  logic         rst_200_n = 1'b0;
  logic         align = 1'b0;
  logic         scan_clk = 1'b0;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         in_tvalid = 1'b0;
  logic         in_tready;
  logic         in_tlast = 1'b0;
  logic [21:0]  in_tuser = '0;
  logic [255:0] in_tdata = '0;
  logic         rsp_tvalid;
  logic         rsp_tready = 1'b1;
  logic         rsp_tlast;
  logic [31:0]  rsp_tdata;
  logic         frame_tick = 1'b0;
  logic [7:0]   eg_tvalid;
  logic [7:0]   eg_tready = '1;
  logic [7:0]   eg_tlast;
  logic [10:0]  eg_tuser [8];
  logic [7:0]   eg_tkeep [8];
  logic [63:0]  eg_tdata [8];

  always #(HALF_PERIOD) clk_800 = ~clk_800;

  waterton_dtm u_dut (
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

  // control outputs and their names
  logic [CONTROL_COUNT-1:0] control;
  string                    control_name [CONTROL_COUNT];

  assign control = {scan_out, eg_tlast, eg_tvalid, rsp_tlast, rsp_tvalid, in_tready};

  initial begin
    control_name[0] = "in_tready";
    control_name[1] = "rsp_tvalid";
    control_name[2] = "rsp_tlast";
    for (int w = 0; w < 8; w++) begin
      control_name[3 + w] = $sformatf("eg%0d_tvalid", w);
      control_name[11 + w] = $sformatf("eg%0d_tlast", w);
    end
    for (int i = 0; i < 16; i++) begin
      control_name[19 + i] = $sformatf("scan_out[%0d]", i);
    end
  end

  // monitor, one report per output and step
  string                    step_name = "";
  logic                     judging = 1'b0;
  logic [CONTROL_COUNT-1:0] reported = '0;
  int                       unknown_count = 0;
  int                       samples = 0;
  logic                     port_closed = 1'b0;
  int                       missed_resets = 0;

  always @(negedge clk_800) begin
    if (in_tready === 1'b0)
      port_closed = 1'b1;
    if (judging) begin
      samples = samples + 1;
      for (int i = 0; i < CONTROL_COUNT; i++) begin
        if ($isunknown(control[i]) && !reported[i]) begin
          $display("UNKNOWN %s = %b at %0.3f ns, %s", control_name[i], control[i], $realtime, step_name);
          reported[i] = 1'b1;
          unknown_count = unknown_count + 1;
        end
      end
    end
  end

  // Pins move half a cycle away from the clk_800 rising edge, so no
  // sample races the stimulus.
  task automatic cycles(input int count);
    repeat (count) @(negedge clk_800);
  endtask

  task automatic begin_step(input string name);
    step_name = name;
    reported = '0;
    port_closed = 1'b0;
    $display("step: %s at %0.3f ns", name, $realtime);
  endtask

  // A reset that never closed the ingress did not reach the flush, so the
  // step would prove nothing.
  task automatic end_step();
    cycles(RUN_CYCLES);
    judging = 1'b0;
    if (!port_closed) begin
      $display("NO RESET SEEN: in_tready never fell, %s", step_name);
      missed_resets = missed_resets + 1;
    end
  endtask

  initial begin
    // All three resets together from power-up, with one align pulse. Every
    // register is still X while they are low, and the flush ends at most
    // 36 ns after the pins rise, so we judge from 40 ns on.
    begin_step("all three resets");
    cycles(4);
    align = 1'b1;
    cycles(1);
    align = 1'b0;
    cycles(RESET_CYCLES - 5);
    rst_800_n = 1'b1;
    rst_400_n = 1'b1;
    rst_200_n = 1'b1;
    cycles(SETTLE_CYCLES);
    judging = 1'b1;
    end_step();

    // Each reset alone starts from the defined state of the step before,
    // so the outputs are judged from the falling pin on.
    begin_step("rst_800_n alone");
    judging = 1'b1;
    rst_800_n = 1'b0;
    cycles(RESET_CYCLES);
    rst_800_n = 1'b1;
    end_step();

    begin_step("rst_400_n alone");
    judging = 1'b1;
    rst_400_n = 1'b0;
    cycles(RESET_CYCLES);
    rst_400_n = 1'b1;
    end_step();

    begin_step("rst_200_n alone");
    judging = 1'b1;
    rst_200_n = 1'b0;
    cycles(RESET_CYCLES);
    rst_200_n = 1'b1;
    end_step();

    // verdict
    cycles(1);
    if (unknown_count != 0) begin
      $fatal(1, "FOUR-STATE FAIL: %0d unknown control outputs", unknown_count);
    end
    if (samples == 0 || missed_resets != 0) begin
      $fatal(1, "FOUR-STATE FAIL: %0d samples, %0d steps without a reset", samples, missed_resets);
    end
    $display("FOUR-STATE PASS: %0d control outputs defined in %0d samples", CONTROL_COUNT, samples);
    $finish;
  end

endmodule
