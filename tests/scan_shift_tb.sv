`timescale 1ns/1ps

// Scan shift bench: a random stream through every chain at once, on scan_clk
module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 65536;
  localparam real PERIOD = 10.0;

  // Each stream changes on one clock in eight on average. That still shows
  // any slip by an edge, and it keeps the functional logic behind the flops
  // quieter than a fully random stream, which sets the run time.
  localparam int CHANGE_ONE_IN = 8;

  logic              scan_clk = 1'b0;
  logic              scan_mode = 1'b1;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // netlist instance, written by the driver with every other input held low (clk_800 and the resets too)
  `include "scan_shift_dut.svh"

  // Each table word holds a traced flag (bit 31), the inversion from
  // scan_in to scan_out (bit 30) and the chain length in flops.
  logic [31:0]       chain_table [0:CHAINS-1];
  logic [CHAINS-1:0] sent [0:MAX_CYCLES-1];
  integer            first [0:CHAINS-1];
  integer            checked [0:CHAINS-1];
  integer            wrong [0:CHAINS-1];
  integer            unknown [0:CHAINS-1];

  string  table_file;
  integer bits;
  integer seed;
  integer longest;
  integer length;
  integer cycle;
  integer i;

  initial begin
    if (!$value$plusargs("table=%s", table_file) || !$value$plusargs("bits=%d", bits)
        || !$value$plusargs("seed=%d", seed)) begin
      $display("ERROR: +table, +bits and +seed are required");
      $finish(0);
    end
    $readmemh(table_file, chain_table);
    longest = 0;
    for (i = 0; i < CHAINS; i++) begin
      if ($isunknown(chain_table[i])) begin
        $display("ERROR: chain table %s has no entry %0d", table_file, i);
        $finish(0);
      end
      if (chain_table[i][29:0] > longest)
        longest = chain_table[i][29:0];
      first[i] = -1;
      checked[i] = 0;
      wrong[i] = 0;
      unknown[i] = 0;
    end
    if (longest + bits > MAX_CYCLES) begin
      $display("ERROR: %0d cycles exceed the bench's %0d", longest + bits, MAX_CYCLES);
      $finish(0);
    end

    // shift
    // scan_out is sampled just before each rising edge, where it holds the
    // bit that was applied to scan_in the chain length of edges earlier.
    for (cycle = 0; cycle < longest + bits; cycle++) begin
      for (i = 0; i < CHAINS; i++)
        sent[cycle][i] = (cycle > 0 ? sent[cycle - 1][i] : 1'b0) ^ ($urandom(seed) % CHANGE_ONE_IN == 0);
      scan_in = sent[cycle];
      #(PERIOD / 2 - 1.0);
      for (i = 0; i < CHAINS; i++) begin
        length = chain_table[i][29:0];
        if (first[i] < 0 && !$isunknown(scan_out[i]))
          first[i] = cycle;
        if (cycle >= length && cycle < length + bits) begin
          checked[i]++;
          if ($isunknown(scan_out[i]))
            unknown[i]++;
          else if (scan_out[i] != (sent[cycle - length][i] ^ chain_table[i][30]))
            wrong[i]++;
        end
      end
      #1.0 scan_clk = 1'b1;
      #(PERIOD / 2) scan_clk = 1'b0;
    end

    for (i = 0; i < CHAINS; i++)
      $display("CHAIN %0d first %0d checked %0d wrong %0d unknown %0d", i, first[i], checked[i], wrong[i], unknown[i]);
    $display("END");
    $finish(0);
  end

endmodule
