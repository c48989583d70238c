// Response stream port: two-beat read responses from rsp_fifo onto rsp_t*.
// The port register holds its beat until rsp_tready, also across a flush,
// and is emptied only by the port's own reset. A packet cut by a flush or
// reset is closed afterwards with one beat (tlast = 1, tdata = 0).
module dtm_rsp_port
  import dtm_pkg::*;
(
  input  logic             clk,
  input  logic             close,
  input  logic             flush,
  input  logic             own_reset,
  input  logic             all_reset,
  input  logic             rsp_valid,
  input  logic [RSP_W-1:0] rsp_data,
  output logic             rsp_pop,
  output logic             tvalid,
  input  logic             tready,
  output logic             tlast,
  output logic [31:0]      tdata
);

  logic port_valid;
  logic beat_last;
  logic accept;
  logic open_packet;
  logic resync;
  logic resync_done;
  logic close_push;
  logic port_free;
  logic load;

  // port register
  assign port_free = !port_valid || tready;
  assign rsp_pop = port_free && rsp_valid && !resync && !close;
  assign resync_done = resync && !close && !own_reset && !port_valid;
  assign close_push = resync_done && open_packet;
  assign load = rsp_pop || close_push;

  always_ff @(posedge clk) begin
    if (own_reset)
      port_valid <= 1'b0;
    else if (load)
      port_valid <= 1'b1;
    else if (tready)
      port_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (load) begin
      beat_last <= close_push || rsp_data[RSP_W-1];
      tdata <= close_push ? 32'd0 : rsp_data[31:0];
    end
  end

  // We gate valid with own_reset rather than wait for the register to clear,
  // and tlast with the register's valid, so that tlast is defined after reset.
  assign tvalid = port_valid && !own_reset;
  assign tlast = port_valid && beat_last;
  assign accept = tvalid && tready;

  // open packet, kept through every reset but the common one
  always_ff @(posedge clk) begin
    if (all_reset)
      open_packet <= 1'b0;
    else if (accept)
      open_packet <= !tlast;
  end

  // closing beat after a flush or own reset
  always_ff @(posedge clk) begin
    if (flush || own_reset)
      resync <= 1'b1;
    else if (resync_done)
      resync <= 1'b0;
  end

endmodule
