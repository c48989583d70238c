// The payload buffer holds four banks of 256 cells and serves one ingress write
// and up to two reads per clk_400 cycle. Read data is registered once after the
// bank select and pushed into the cell FIFO of the engine that asked for it.
// Every cycle with a write or a grant also sends one batch word to the links.
module dtm_payload
  import dtm_pkg::*;
(
  input  logic                           clk,
  input  logic                           flush,

  input  logic                           wr_valid,
  input  logic [CELL_W-1:0]              wr_cell,
  input  logic [CELL_W-1:0]              wr_next,
  input  logic                           wr_last,
  input  logic                           wr_abort,
  input  logic [CELL_BITS-1:0]           wr_data,
  input  logic                           open_valid,
  input  logic [CELL_W-1:0]              open_head,
  input  logic [CELLS_W-1:0]             open_written,

  input  logic [NUM_WL-1:0]              req_valid,
  input  logic [NUM_WL-1:0][REQ_W-1:0]   req_data,
  output logic [NUM_WL-1:0]              req_pop,
  input  logic [NUM_WL-1:0]              head_req_valid,
  input  logic [NUM_WL-1:0][HEAD_REQ_W-1:0] head_req_data,
  output logic [NUM_WL-1:0]              head_req_pop,
  input  logic                           prefetch_valid,
  input  logic [PREFETCH_W-1:0]          prefetch_data,
  output logic                           prefetch_pop,

  output logic                           batch_push,
  output logic [BATCH_W-1:0]             batch_data,
  input  logic                           batch_full,

  output logic [NUM_WL-1:0]              hcell_push,
  input  logic [NUM_WL-1:0]              hcell_full,
  output logic [NUM_WL-1:0]              bcell_push,
  input  logic [NUM_WL-1:0]              bcell_full,
  output logic [NUM_WL-1:0][CELL_BITS-1:0] cell_data,
  output logic [NUM_WL-1:0][QUOTA_W-1:0] read_count
);

  localparam int BANKS = 4;

  // Checks start with the first flush, because before it the state is
  // whatever the flops powered up with.
  logic checks_armed;

  always @(posedge clk) begin
    checks_armed <= checks_armed | flush;
  end

  // prefetch word register
  // The prefetch FIFO is written at clk_800, so a path from its storage gets
  // only 1.25 ns to a clk_400 flop. We load its word here and let the arbiter
  // see the register alone. A word is refilled in the cycle it is granted.
  logic                  prefetch_held;
  logic [PREFETCH_W-1:0] prefetch_word;
  logic                  prefetch_taken;
  logic                  prefetch_load;

  assign prefetch_load = prefetch_valid & (~prefetch_held | prefetch_taken);
  assign prefetch_pop = prefetch_load;

  always_ff @(posedge clk) begin
    if (flush)
      prefetch_held <= 1'b0;
    else if (prefetch_load)
      prefetch_held <= 1'b1;
    else if (prefetch_taken)
      prefetch_held <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (prefetch_load)
      prefetch_word <= prefetch_data;
  end

  // grants
  logic [NUM_WL-1:0]      head_room;
  logic [NUM_WL-1:0]      body_room;
  logic [1:0]             grant_valid;
  logic [1:0][CELL_W-1:0] grant_cell;
  logic [1:0][2:0]        grant_wl;
  logic [1:0]             grant_head;
  logic [1:0]             write_bank;

  assign write_bank = wr_cell[CELL_W-1 -: 2];

  dtm_read_arbiter u_arbiter (
    .clk            (clk),
    .flush          (flush),
    .req_valid      (req_valid),
    .req_data       (req_data),
    .req_pop        (req_pop),
    .head_req_valid (head_req_valid),
    .head_req_data  (head_req_data),
    .head_req_pop   (head_req_pop),
    .prefetch_valid (prefetch_held),
    .prefetch_data  (prefetch_word),
    .prefetch_pop   (prefetch_taken),
    .write_valid    (wr_valid),
    .write_bank     (write_bank),
    .open_valid     (open_valid),
    .open_head      (open_head),
    .open_written   (open_written),
    .head_room      (head_room),
    .body_room      (body_room),
    .grant_valid    (grant_valid),
    .grant_cell     (grant_cell),
    .grant_wl       (grant_wl),
    .grant_head     (grant_head)
  );

  // banks
  logic [BANKS-1:0][CELL_BITS-1:0] bank_data;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic       write_here;
    logic       first_here;
    logic       second_here;
    logic [7:0] index;

    assign write_here = wr_valid & (write_bank == 2'(b));
    assign first_here = grant_valid[0] & (grant_cell[0][CELL_W-1 -: 2] == 2'(b));
    assign second_here = grant_valid[1] & (grant_cell[1][CELL_W-1 -: 2] == 2'(b));
    assign index = write_here ? wr_cell[7:0] : (first_here ? grant_cell[0][7:0] : grant_cell[1][7:0]);

    dtm_payload_bank u_bank (
      .clk        (clk),
      .flush      (flush),
      .access     (write_here | first_here | second_here),
      .write      (write_here),
      .index      (index),
      .write_data (wr_data),
      .read_data  (bank_data[b])
    );
  end

  // read ports: address, macro read, data register
  logic [1:0]                addressed;
  logic [1:0][1:0]           addressed_bank;
  logic [1:0][2:0]           addressed_wl;
  logic [1:0]                addressed_head;
  logic [1:0]                reading;
  logic [1:0][1:0]           reading_bank;
  logic [1:0][2:0]           reading_wl;
  logic [1:0]                reading_head;
  logic [1:0]                loaded;
  logic [1:0][2:0]           loaded_wl;
  logic [1:0]                loaded_head;
  logic [1:0][CELL_BITS-1:0] port_data;

  always_ff @(posedge clk) begin
    if (flush) begin
      addressed <= '0;
      reading <= '0;
      loaded <= '0;
    end else begin
      addressed <= grant_valid;
      reading <= addressed;
      loaded <= reading;
    end
  end

  always_ff @(posedge clk) begin
    addressed_bank <= {grant_cell[1][CELL_W-1 -: 2], grant_cell[0][CELL_W-1 -: 2]};
    addressed_wl <= grant_wl;
    addressed_head <= grant_head;
    reading_bank <= addressed_bank;
    reading_wl <= addressed_wl;
    reading_head <= addressed_head;
    loaded_wl <= reading_wl;
    loaded_head <= reading_head;
  end

  for (genvar p = 0; p < 2; p++) begin : g_port
    always_ff @(posedge clk) begin
      if (reading[p]) begin
        port_data[p] <= bank_data[reading_bank[p]];
      end
    end
  end

  // cell FIFO pushes, and room counting the reads still in flight
  for (genvar w = 0; w < NUM_WL; w++) begin : g_engine
    logic [1:0] loaded_here;
    logic       head_flight;
    logic       body_flight;

    assign loaded_here[0] = loaded[0] & (loaded_wl[0] == 3'(w));
    assign loaded_here[1] = loaded[1] & (loaded_wl[1] == 3'(w));
    assign hcell_push[w] = loaded_here[0] & loaded_head[0] | loaded_here[1] & loaded_head[1];
    assign bcell_push[w] = loaded_here[0] & ~loaded_head[0] | loaded_here[1] & ~loaded_head[1];
    assign cell_data[w] = loaded_here[0] ? port_data[0] : port_data[1];

    always_comb begin
      head_flight = hcell_push[w];
      body_flight = bcell_push[w];
      for (int p = 0; p < 2; p++) begin
        if (addressed[p] && addressed_wl[p] == 3'(w)) begin
          head_flight = head_flight | addressed_head[p];
          body_flight = body_flight | ~addressed_head[p];
        end
        if (reading[p] && reading_wl[p] == 3'(w)) begin
          head_flight = head_flight | reading_head[p];
          body_flight = body_flight | ~reading_head[p];
        end
      end
    end

    assign head_room[w] = ~hcell_full[w] & ~head_flight;
    assign body_room[w] = ~bcell_full[w] & ~body_flight;

    always_ff @(posedge clk) begin
      if (flush) begin
        read_count[w] <= '0;
      end else begin
        read_count[w] <= read_count[w] + QUOTA_W'(grant_valid[0] & (grant_wl[0] == 3'(w)))
                                       + QUOTA_W'(grant_valid[1] & (grant_wl[1] == 3'(w)));
      end
    end

    always @(posedge clk) begin
      if (checks_armed && !flush) begin
        hcell_overflow: assert (!(hcell_push[w] && hcell_full[w]));
        bcell_overflow: assert (!(bcell_push[w] && bcell_full[w]));
        one_push: assert (!(loaded_here[0] && loaded_here[1]));
      end
    end
  end

  // batch word for the link manager
  logic [1:0][GRANT_W-1:0] grant_word;

  for (genvar p = 0; p < 2; p++) begin : g_grant_word
    assign grant_word[p][GRANT_VALID] = grant_valid[p];
    assign grant_word[p][GRANT_CELL +: CELL_W] = grant_cell[p];
    assign grant_word[p][GRANT_WL +: 3] = grant_wl[p];
    assign grant_word[p][GRANT_HEAD] = grant_head[p];
  end

  assign batch_push = wr_valid | grant_valid[0];
  assign batch_data[BATCH_WR_VALID] = wr_valid;
  assign batch_data[BATCH_WR_CELL +: CELL_W] = wr_cell;
  assign batch_data[BATCH_WR_NEXT +: CELL_W] = wr_next;
  assign batch_data[BATCH_WR_LAST] = wr_last;
  assign batch_data[BATCH_WR_ABORT] = wr_abort;
  assign batch_data[BATCH_G0 +: GRANT_W] = grant_word[0];
  assign batch_data[BATCH_G1 +: GRANT_W] = grant_word[1];

  // checks
  always @(posedge clk) begin
    if (checks_armed && !flush) begin
      batch_overflow: assert (!(batch_push && batch_full));
      prefetch_grant: assert (!(prefetch_taken && !prefetch_held));
      grant_banks: assert (!(grant_valid[1] && grant_cell[0][CELL_W-1 -: 2] == grant_cell[1][CELL_W-1 -: 2]));
      grant_write_bank: assert (!(wr_valid && grant_valid[0] && grant_cell[0][CELL_W-1 -: 2] == write_bank));
      second_write_bank: assert (!(wr_valid && grant_valid[1] && grant_cell[1][CELL_W-1 -: 2] == write_bank));
    end
  end

endmodule
