// Hold ring: 32 fixed slots of frames that wait for their ONU to finish tuning or
// for an eligible wavelength. A frame whose ONU already has a frame here is linked
// behind it and stays blocked until that one leaves, so each ONU keeps its order.
// A registered retry candidate, the next runnable slot after the last one retried,
// is offered to the scheduler's idle decision slots.
module dtm_hold_ring
  import dtm_pkg::*;
(
  input  logic              clk,
  input  logic              flush,

  // membership lookup of the entry stage
  input  logic [ONU_W-1:0]  lookup_onu,
  output logic              lookup_hit,

  // retry candidate
  output logic              cand_valid,
  output logic [4:0]        cand_slot,
  output logic [ONU_W-1:0]  cand_onu,
  output logic [LEN_W-1:0]  cand_len,
  output logic [CELL_W-1:0] cand_head,
  output logic [CELL_W-1:0] cand_second,
  input  logic              launch,

  // updates from the queue-write stage
  input  logic              insert,
  input  logic [ONU_W-1:0]  insert_onu,
  input  logic [LEN_W-1:0]  insert_len,
  input  logic [CELL_W-1:0] insert_head,
  input  logic [CELL_W-1:0] insert_second,
  input  logic              retry_done,
  input  logic              retry_success,
  input  logic [4:0]        retry_slot
);

  localparam int SLOTS = 32;
  localparam int SLOT_W = 5;

  // slot state
  logic [SLOTS-1:0]             valid;
  logic [SLOTS-1:0]             blocked;
  logic [SLOTS-1:0]             in_flight;
  logic [SLOTS-1:0]             tail;
  logic [SLOTS-1:0][SLOT_W-1:0] successor;
  logic [SLOTS-1:0][ONU_W-1:0]  onu;
  logic [SLOTS-1:0][LEN_W-1:0]  len;
  logic [SLOTS-1:0][CELL_W-1:0] head;
  logic [SLOTS-1:0][CELL_W-1:0] second;
  logic [SLOT_W-1:0]            retry_pointer;
  logic [SLOTS-1:0]             cand_select;

  // ONU compares. The tail is looked up at the insert itself, so a frame whose
  // older entries all left after its decision is not linked behind a free slot.
  logic [SLOTS-1:0] lookup_match;
  logic [SLOTS-1:0] tail_match;

  for (genvar i = 0; i < SLOTS; i++) begin : g_match
    assign lookup_match[i] = valid[i] & (onu[i] == lookup_onu);
    assign tail_match[i] = valid[i] & tail[i] & (onu[i] == insert_onu);
  end

  assign lookup_hit = |lookup_match;

  // free slot for an insert, lowest first
  logic [SLOTS-1:0]  free_prefix;
  logic [SLOTS-1:0]  insert_select;
  logic [SLOT_W-1:0] insert_slot;
  logic              insert_blocked;

  always_comb begin
    free_prefix = ~valid;
    for (int k = 0; k < SLOT_W; k++) begin
      free_prefix = free_prefix | (free_prefix << (1 << k));
    end
  end

  assign insert_select = ~valid & ~(free_prefix << 1);
  assign insert_blocked = |tail_match;

  for (genvar b = 0; b < SLOT_W; b++) begin : g_insert_slot
    logic [SLOTS-1:0] column;

    for (genvar i = 0; i < SLOTS; i++) begin : g_slot
      assign column[i] = insert_select[i] & (((i >> b) % 2) == 1);
    end

    assign insert_slot[b] = |column;
  end

  // retry result
  logic [SLOTS-1:0]  retry_select;
  logic [SLOT_W-1:0] retry_successor;
  logic              retry_has_successor;
  logic [SLOTS-1:0]  unblock_select;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      retry_select[i] = retry_done & (retry_slot == SLOT_W'(i));
    end
  end

  assign retry_successor = successor[retry_slot];
  assign retry_has_successor = retry_done & retry_success & ~tail[retry_slot];

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      unblock_select[i] = retry_has_successor & (retry_successor == SLOT_W'(i));
    end
  end

  // slot control
  always_ff @(posedge clk) begin
    if (flush) begin
      valid <= '0;
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        if (insert && insert_select[i]) begin
          valid[i] <= 1'b1;
        end else if (retry_select[i] && retry_success) begin
          valid[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (insert && insert_select[i]) begin
        in_flight[i] <= 1'b0;
      end else if (launch && cand_select[i]) begin
        in_flight[i] <= 1'b1;
      end else if (retry_select[i]) begin
        in_flight[i] <= 1'b0;
      end

      if (insert && insert_select[i]) begin
        blocked[i] <= insert_blocked;
      end else if (unblock_select[i]) begin
        blocked[i] <= 1'b0;
      end

      if (insert && insert_select[i]) begin
        tail[i] <= 1'b1;
      end else if (insert && tail_match[i]) begin
        tail[i] <= 1'b0;
      end
    end
  end

  // slot contents
  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (insert && insert_select[i]) begin
        onu[i] <= insert_onu;
        len[i] <= insert_len;
        head[i] <= insert_head;
        second[i] <= insert_second;
      end

      if (insert && tail_match[i]) begin
        successor[i] <= insert_slot;
      end
    end
  end

  // Retry candidate. A launch takes the registered candidate, whose in-flight
  // bit is set only at the end of that cycle, so we offer none in the next cycle
  // rather than pass the launch into the search.
  logic [SLOTS-1:0]   runnable;
  logic [SLOTS-1:0]   after_pointer;
  logic [2*SLOTS-1:0] search;
  logic [2*SLOTS-1:0] search_prefix;
  logic [2*SLOTS-1:0] search_first;
  logic [SLOTS-1:0]   next_select;
  logic [SLOT_W-1:0]  next_slot;
  logic [ONU_W-1:0]   next_onu;
  logic [LEN_W-1:0]   next_len;
  logic [CELL_W-1:0]  next_head;
  logic [CELL_W-1:0]  next_second;

  assign runnable = valid & ~blocked & ~in_flight;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      after_pointer[i] = SLOT_W'(i) > retry_pointer;
    end
  end

  assign search = {runnable, runnable & after_pointer};

  always_comb begin
    search_prefix = search;
    for (int k = 0; k <= SLOT_W; k++) begin
      search_prefix = search_prefix | (search_prefix << (1 << k));
    end
  end

  assign search_first = search & ~(search_prefix << 1);
  assign next_select = search_first[2*SLOTS-1:SLOTS] | search_first[SLOTS-1:0];

  for (genvar b = 0; b < SLOT_W; b++) begin : g_next_slot
    logic [SLOTS-1:0] column;

    for (genvar i = 0; i < SLOTS; i++) begin : g_slot
      assign column[i] = next_select[i] & (((i >> b) % 2) == 1);
    end

    assign next_slot[b] = |column;
  end

  // candidate fields, one AND-OR column per bit
  for (genvar b = 0; b < ONU_W; b++) begin : g_next_onu
    logic [SLOTS-1:0] column;

    for (genvar i = 0; i < SLOTS; i++) begin : g_slot
      assign column[i] = next_select[i] & onu[i][b];
    end

    assign next_onu[b] = |column;
  end

  for (genvar b = 0; b < LEN_W; b++) begin : g_next_len
    logic [SLOTS-1:0] column;

    for (genvar i = 0; i < SLOTS; i++) begin : g_slot
      assign column[i] = next_select[i] & len[i][b];
    end

    assign next_len[b] = |column;
  end

  for (genvar b = 0; b < CELL_W; b++) begin : g_next_head
    logic [SLOTS-1:0] column;

    for (genvar i = 0; i < SLOTS; i++) begin : g_slot
      assign column[i] = next_select[i] & head[i][b];
    end

    assign next_head[b] = |column;
  end

  for (genvar b = 0; b < CELL_W; b++) begin : g_next_second
    logic [SLOTS-1:0] column;

    for (genvar i = 0; i < SLOTS; i++) begin : g_slot
      assign column[i] = next_select[i] & second[i][b];
    end

    assign next_second[b] = |column;
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      cand_valid <= 1'b0;
      retry_pointer <= '0;
    end else begin
      cand_valid <= (|runnable) & ~launch;
      if (launch) begin
        retry_pointer <= cand_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    cand_select <= next_select;
    cand_slot <= next_slot;
    cand_onu <= next_onu;
    cand_len <= next_len;
    cand_head <= next_head;
    cand_second <= next_second;
  end

  // checks
  always @(posedge clk) begin
    if (!flush) begin
      insert_into_full: assert (!(insert && (&valid)));
      insert_and_retry: assert (!(insert && retry_done));
      single_tail: assert ((tail_match & (tail_match - 1'b1)) == '0);
      launch_without_candidate: assert (!(launch && !cand_valid));
      retry_of_idle_slot: assert (!(retry_done && !(valid[retry_slot] && in_flight[retry_slot])));
    end
  end

endmodule
