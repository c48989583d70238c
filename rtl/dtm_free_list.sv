// Free list of one bank, chained through the bank's link macro. We keep the head
// and its successor in flops, so a pop needs no macro access, and we read the
// next successor in a free slot of the bank afterwards. Cells never used since
// the last flush come from a counter instead, so a flush needs no rebuild.
module dtm_free_list (
  input  logic       clk,
  input  logic       flush,

  input  logic       push,
  input  logic [7:0] push_index,
  output logic [7:0] push_link,

  input  logic       pop,
  output logic       ready,
  output logic [7:0] pop_index,

  output logic       refill_want,
  output logic [7:0] refill_index,
  input  logic       refill_issue,
  input  logic [7:0] refill_next
);

  logic [8:0] length;
  logic [7:0] head;
  logic [7:0] successor;
  logic       successor_known;
  logic [8:0] fresh;
  logic       refill_addressed;
  logic       refill_reading;
  logic       refill_arrives;
  logic [7:0] successor_now;
  logic       known_now;
  logic       list_ready;
  logic       take_list;
  logic       take_fresh;

  // A refill read returns the successor two cycles after its issue, and we use
  // it in that cycle, so one list alone can give a cell every two cycles. The
  // slot plan never puts a push in the cycle after the issue.
  assign refill_arrives = refill_reading;
  assign successor_now = refill_arrives ? refill_next : successor;
  assign known_now = successor_known | refill_arrives;

  // pop
  assign list_ready = (length != 9'd0) & ((length == 9'd1) | known_now);
  assign ready = list_ready | ~fresh[8];
  assign take_list = pop & list_ready;
  assign take_fresh = pop & ~list_ready;
  assign pop_index = list_ready ? head : fresh[7:0];

  // A push in the cycle of a pop takes the successor of the popped head as its
  // link, and the pushed cell becomes the head.
  assign push_link = take_list ? successor_now : head;

  always_ff @(posedge clk) begin
    if (flush) begin
      length <= '0;
      successor_known <= 1'b0;
      fresh <= '0;
    end else begin
      length <= length + 9'(push) - 9'(take_list);
      fresh <= fresh + 9'(take_fresh);
      if (push && !take_list) begin
        successor_known <= 1'b1;
      end else begin
        successor_known <= known_now & ~(take_list & ~push);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      head <= push_index;
    end else if (take_list) begin
      head <= successor_now;
    end
    if (push && !take_list) begin
      successor <= head;
    end else begin
      successor <= successor_now;
    end
  end

  // Refill of the successor, asked for the head the list will have after this
  // cycle. The caller gives the slot only when no push uses it.
  assign refill_index = take_list ? successor_now : head;
  assign refill_want = ~refill_addressed & (take_list ? (length >= 9'd3) : (length >= 9'd2) & ~known_now);

  always_ff @(posedge clk) begin
    if (flush) begin
      refill_addressed <= 1'b0;
      refill_reading <= 1'b0;
    end else begin
      refill_addressed <= refill_issue;
      refill_reading <= refill_addressed;
    end
  end

  // Checks start with the first flush, because before it the state is
  // whatever the flops powered up with.
  logic checks_armed;

  always @(posedge clk) begin
    checks_armed <= checks_armed | flush;
  end

  // checks
  always @(posedge clk) begin
    if (checks_armed && !flush) begin
      pop_empty: assert (!(pop && !ready));
      refill_slot: assert (!(refill_issue && (push || !refill_want)));
      refill_quiet: assert (!(refill_addressed && push));
      list_size: assert (10'(length) + 10'd256 - 10'(fresh) <= 10'd256);
    end
  end

endmodule
