// Channel map: one 32-bit entry per ONU in four banks selected by ONU-ID[1:0].
// The scheduler drives one access per cycle from its request register. The read
// data comes out of the bank's macro in the next cycle and is registered once
// after the bank select, so it reaches the scheduler two cycles after the access.
module dtm_chmap
  import dtm_pkg::*;
(
  input  logic             clk,
  input  logic             access_valid,
  input  logic             access_write,
  input  logic [ONU_W-1:0] access_onu,
  input  logic [31:0]      access_wdata,
  output logic [31:0]      rd_data
);

  logic [3:0]       bank_enable;
  logic [3:0][31:0] bank_data;
  logic [1:0]       read_bank;

  // banks
  for (genvar b = 0; b < 4; b++) begin : g_bank
    assign bank_enable[b] = access_valid & (access_onu[1:0] == 2'(b));

    dtm_sram_256x32 u_sram (
      .clk     (clk),
      .ce_in   (bank_enable[b]),
      .we_in   (access_write),
      .addr_in (access_onu[ONU_W-1:2]),
      .wd_in   (access_wdata),
      .rd_out  (bank_data[b])
    );
  end

  // The macro's clock to output takes a fifth of the cycle, so nothing but
  // the bank select sits between the macro and this register.
  always_ff @(posedge clk) begin
    read_bank <= access_onu[1:0];
  end

  always_ff @(posedge clk) begin
    rd_data <= bank_data[read_bank];
  end

endmodule
