// One payload bank: two 256x128 macros side by side and the address and write
// registers that sit in the channel between them.
module dtm_payload_bank
  import dtm_pkg::*;
(
  input  logic                 clk,
  input  logic                 flush,
  input  logic                 access,
  input  logic                 write,
  input  logic [7:0]           index,
  input  logic [CELL_BITS-1:0] write_data,
  output logic [CELL_BITS-1:0] read_data
);

  logic                 enable_q;
  logic                 write_q;
  logic [7:0]           index_q;
  logic [CELL_BITS-1:0] data_q;

  always_ff @(posedge clk) begin
    if (flush) begin
      enable_q <= 1'b0;
    end else begin
      enable_q <= access;
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      write_q <= write;
      index_q <= index;
    end
  end

  always_ff @(posedge clk) begin
    if (access && write) begin
      data_q <= write_data;
    end
  end

  dtm_sram_256x128 u_low (
    .clk     (clk),
    .ce_in   (enable_q),
    .we_in   (write_q),
    .addr_in (index_q),
    .wd_in   (data_q[127:0]),
    .rd_out  (read_data[127:0])
  );

  dtm_sram_256x128 u_high (
    .clk     (clk),
    .ce_in   (enable_q),
    .we_in   (write_q),
    .addr_in (index_q),
    .wd_in   (data_q[255:128]),
    .rd_out  (read_data[255:128])
  );

endmodule
