// Configuration registers. We take one command at a time from cmd_fifo, decode
// it, check a quota write against the cell pool, and then write a register, send a
// channel-map access through the scheduler's lookup slot, or answer a read with a
// two-beat response. A channel-map read is answered before the next command is
// taken, so responses leave in command order. A write waits until every frame
// ahead of it in the stream has read the channel map, and commands that the
// port took before a reset are carried out after it, their reads unanswered.
module dtm_config
  import dtm_pkg::*;
(
  input  logic                             clk,
  input  logic                             mid_rise,
  input  logic                             close,
  input  logic                             flush,
  input  logic                             own_reset,
  input  logic                             all_reset,

  input  logic                             cmd_valid,
  input  logic [CMD_W-1:0]                 cmd_data,
  output logic                             cmd_pop,
  input  logic [ORDER_W-1:0]               commands_in,
  input  logic                             frames_ahead,
  output logic [ORDER_W-1:0]               writes_done,

  output logic                             rsp_push,
  output logic [RSP_W-1:0]                 rsp_data,
  input  logic                             rsp_full,

  output logic [BUDGET_W-1:0]              cfg_budget_reload,
  output logic [QUOTA_W-1:0]               cfg_backlog,
  output logic [QUOTA_W-1:0]               cfg_hold_quota,
  output logic [NUM_WL-1:0][QUOTA_W-1:0]   cfg_wl_quota,
  output logic                             cfg_frame_count_write,
  output logic [15:0]                      cfg_frame_count_value,

  output logic                             cm_req_valid,
  output logic                             cm_req_write,
  output logic [ONU_W-1:0]                 cm_req_addr,
  output logic [31:0]                      cm_req_wdata,
  input  logic                             cm_req_ready,
  input  logic                             cm_rsp_valid,
  input  logic [31:0]                      cm_rsp_rdata,

  input  logic [15:0]                      frame_count,
  input  logic [NUM_WL-1:0][BUDGET_W-1:0]  budget,
  input  logic [NUM_WL-1:0][QUOTA_W-1:0]   cells_held,
  input  logic [QUOTA_W-1:0]               hold_cells,
  input  logic [5:0]                       hold_entries,
  input  logic [15:0]                      drop_count,
  input  logic [15:0]                      retune_count,
  input  logic [15:0]                      abort_count,
  input  logic [15:0]                      length_error_count
);

  localparam int SUM_W = QUOTA_W + 4;
  localparam logic [15:0] HEADER_GOOD = 16'h0001;
  localparam logic [15:0] HEADER_UNKNOWN = 16'h00EE;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    CHECK,
    EXECUTE,
    MAP_WAIT,
    RESPOND_HEAD,
    RESPOND_DATA
  } state_t;

  state_t state;

  // counts
  logic [15:0] abort_capture;
  logic [15:0] abort_seen;
  logic [15:0] abort_total;
  logic [15:0] length_error_capture;
  logic [15:0] length_error_seen;
  logic [15:0] length_error_total;
  logic [15:0] error_count;

  // command
  logic [1:0]  command_op;
  logic [15:0] command_addr;
  logic [31:0] command_data;

  // commands taken before a reset
  // From the request to close the ports until the flush ends, every command
  // still on its way here was taken before the close, and we count them from
  // the ingress's count of command beats. A read among them is dropped without
  // a response, also one already under way, because the response could only
  // leave after the reset. Writes go on throughout.
  logic [ORDER_W-1:0] commands_seen;
  logic [ORDER_W-1:0] commands_taken;
  logic [ORDER_W-1:0] commands_taken_next;
  logic [ORDER_W-1:0] stale_left;
  logic               command_stale;

  assign cmd_pop = (state == IDLE) & cmd_valid & ~all_reset;
  assign commands_taken_next = commands_taken + ORDER_W'(cmd_pop);

  always_ff @(posedge clk) begin
    commands_seen <= commands_in;
  end

  always_ff @(posedge clk) begin
    if (all_reset) begin
      commands_taken <= '0;
      stale_left <= '0;
    end else begin
      commands_taken <= commands_taken_next;
      if (close) begin
        stale_left <= commands_seen - commands_taken_next;
      end else if (cmd_pop && stale_left != '0) begin
        stale_left <= stale_left - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_pop) begin
      command_stale <= stale_left != '0;
      command_op <= cmd_data[CMD_OP +: 2];
      command_addr <= cmd_data[CMD_ADDR +: 16];
      command_data <= cmd_data[31:0];
    end
  end

  // decode
  logic                map_address;
  logic                readable;
  logic                writable;
  logic                quota_address;
  logic [31:0]         read_value;
  logic [QUOTA_W-1:0]  quota_old;
  logic [2:0]          index;

  assign index = command_addr[2:0];
  assign map_address = command_addr[15:10] == 6'd0;

  always_comb begin
    readable = 1'b0;
    writable = 1'b0;
    quota_address = 1'b0;
    read_value = '0;
    quota_old = cfg_hold_quota;

    if (map_address) begin
      readable = 1'b1;
      writable = 1'b1;
    end else if (command_addr[15:8] == 8'h10 && (command_addr[7:4] == 4'h0 || !command_addr[3])) begin
      case (command_addr[7:4])
        4'h0: begin
          case (command_addr[3:0])
            4'h0: begin
              readable = 1'b1;
              writable = 1'b1;
              read_value = 32'(frame_count);
            end
            4'h1: begin
              readable = 1'b1;
              writable = 1'b1;
              read_value = 32'(cfg_budget_reload);
            end
            4'h2: begin
              readable = 1'b1;
              writable = 1'b1;
              read_value = 32'(cfg_backlog);
            end
            4'h3: begin
              readable = 1'b1;
              writable = 1'b1;
              quota_address = 1'b1;
              read_value = 32'(cfg_hold_quota);
            end
            default: ;
          endcase
        end
        4'h1: begin
          readable = 1'b1;
          writable = 1'b1;
          quota_address = 1'b1;
          read_value = 32'(cfg_wl_quota[index]);
          quota_old = cfg_wl_quota[index];
        end
        4'h2: begin
          readable = 1'b1;
          read_value = 32'(budget[index]);
        end
        4'h3: begin
          readable = 1'b1;
          read_value = 32'(cells_held[index]);
        end
        4'h4: begin
          readable = index != 3'd7;
          case (index)
            3'd0: read_value = 32'(drop_count);
            3'd1: read_value = 32'(abort_total);
            3'd2: read_value = 32'(length_error_total);
            3'd3: read_value = 32'(retune_count);
            3'd4: read_value = 32'(error_count);
            3'd5: read_value = 32'(hold_entries);
            3'd6: read_value = 32'(hold_cells);
            default: ;
          endcase
        end
        default: ;
      endcase
    end
  end

  // decoded command
  logic                decoded_map;
  logic                decoded_readable;
  logic                decoded_writable;
  logic                decoded_quota;
  logic                decoded_wide;
  logic [31:0]         decoded_value;
  logic [SUM_W-1:0]    quota_sum;
  logic [SUM_W-1:0]    quota_rest;
  logic [SUM_W-1:0]    checked_sum;
  logic                quota_fits;

  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      decoded_map <= map_address;
      decoded_readable <= readable;
      decoded_writable <= writable;
      decoded_quota <= quota_address;
      decoded_wide <= command_data[31:QUOTA_W] != '0;
      decoded_value <= read_value;
      quota_rest <= quota_sum - SUM_W'(quota_old);
    end
  end

  // quota check: the eight wavelength quotas and the hold quota share the pool
  always_ff @(posedge clk) begin
    if (state == CHECK) begin
      checked_sum <= quota_rest + SUM_W'(command_data[QUOTA_W-1:0]);
      quota_fits <= ~decoded_wide & (quota_rest + SUM_W'(command_data[QUOTA_W-1:0]) <= SUM_W'(QUOTA_SUM_MAX));
    end
  end

  // execute
  logic write_op;
  logic read_op;
  logic map_access;
  logic register_write;
  logic rejected_write;

  assign write_op = command_op == OP_WRITE;
  assign read_op = command_op == OP_READ;
  assign map_access = (state == EXECUTE) & decoded_map & (write_op | read_op);
  assign register_write = (state == EXECUTE) & write_op & ~decoded_map & decoded_writable
                        & (~decoded_quota | quota_fits);
  assign rejected_write = (state == EXECUTE) & write_op & ~decoded_map & ~(decoded_writable
                        & (~decoded_quota | quota_fits));

  // a read taken before a reset, dropped without a response
  logic read_dropped;

  assign read_dropped = read_op & (close | command_stale) & (state != IDLE);

  assign cm_req_valid = map_access & ~read_dropped;
  assign cm_req_write = write_op;
  assign cm_req_addr = command_addr[ONU_W-1:0];
  assign cm_req_wdata = command_data;

  // A write waits in DECODE for the frames ahead of it. It reaches EXECUTE in
  // the cycle of the last one's decision, so a register write lands after it.
  logic order_ok;

  assign order_ok = ~write_op | ~frames_ahead;

  always_ff @(posedge clk) begin
    if (all_reset || read_dropped) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (cmd_pop) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (order_ok) begin
            state <= CHECK;
          end
        end
        CHECK: begin
          state <= EXECUTE;
        end
        EXECUTE: begin
          if (map_access) begin
            if (cm_req_ready && read_op) begin
              state <= MAP_WAIT;
            end else if (cm_req_ready) begin
              state <= IDLE;
            end
          end else if (read_op) begin
            state <= RESPOND_HEAD;
          end else begin
            state <= IDLE;
          end
        end
        MAP_WAIT: begin
          if (cm_rsp_valid) begin
            state <= RESPOND_HEAD;
          end
        end
        RESPOND_HEAD: begin
          if (!rsp_full) begin
            state <= RESPOND_DATA;
          end
        end
        RESPOND_DATA: begin
          if (!rsp_full) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // response
  logic [31:0] response_value;

  always_ff @(posedge clk) begin
    if (state == MAP_WAIT) begin
      response_value <= cm_rsp_rdata;
    end else if (state == EXECUTE) begin
      response_value <= decoded_value;
    end
  end

  assign rsp_push = ((state == RESPOND_HEAD) | (state == RESPOND_DATA)) & ~rsp_full & ~read_dropped;
  assign rsp_data = (state == RESPOND_DATA) ? {1'b1, response_value}
                  : {1'b0, decoded_readable ? HEADER_GOOD : HEADER_UNKNOWN, command_addr};

  // writes done, for the ingress
  // The ingress takes no frame while a write ahead of it is not done. We move
  // the count only on edges without a clk_400 edge, so that the ingress
  // captures it on the same edge in zero-delay simulation as in silicon.
  logic               write_done;
  logic [ORDER_W-1:0] writes_count;

  assign write_done = (state == EXECUTE) & write_op & (~decoded_map | cm_req_ready);

  always_ff @(posedge clk) begin
    if (all_reset) begin
      writes_count <= '0;
    end else begin
      writes_count <= writes_count + ORDER_W'(write_done);
    end
  end

  always_ff @(posedge clk) begin
    if (!mid_rise) begin
      writes_done <= writes_count;
    end
  end

  // read-write registers
  always_ff @(posedge clk) begin
    if (own_reset) begin
      cfg_budget_reload <= BUDGET_W'(BUDGET_RELOAD_DEFAULT);
      cfg_backlog <= QUOTA_W'(BACKLOG_DEFAULT);
      cfg_hold_quota <= QUOTA_W'(HOLD_QUOTA_DEFAULT);
      cfg_wl_quota <= {NUM_WL{QUOTA_W'(WL_QUOTA_DEFAULT)}};
      quota_sum <= SUM_W'(NUM_WL * WL_QUOTA_DEFAULT + HOLD_QUOTA_DEFAULT);
      cfg_frame_count_write <= 1'b0;
    end else begin
      cfg_frame_count_write <= register_write & (command_addr[7:0] == 8'h00);
      if (register_write) begin
        case (command_addr[7:0])
          8'h01: cfg_budget_reload <= command_data[BUDGET_W-1:0];
          8'h02: cfg_backlog <= command_data[QUOTA_W-1:0];
          8'h03: cfg_hold_quota <= command_data[QUOTA_W-1:0];
          default: ;
        endcase
        if (command_addr[7:4] == 4'h1) begin
          cfg_wl_quota[index] <= command_data[QUOTA_W-1:0];
        end
        if (decoded_quota) begin
          quota_sum <= checked_sum;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (register_write) begin
      cfg_frame_count_value <= command_data[15:0];
    end
  end

  // event counts from the ingress, captured and accumulated here
  always_ff @(posedge clk) begin
    abort_capture <= abort_count;
    length_error_capture <= length_error_count;
    abort_seen <= abort_capture;
    length_error_seen <= length_error_capture;
  end

  // The ingress counts at most one event per clk_400 cycle, so two low bits
  // carry every step. The counts restart only when all three domains are reset,
  // which we skip, as we skip every flush.
  logic [1:0] abort_step;
  logic [1:0] length_error_step;

  assign abort_step = abort_capture[1:0] - abort_seen[1:0];
  assign length_error_step = length_error_capture[1:0] - length_error_seen[1:0];

  always_ff @(posedge clk) begin
    if (own_reset) begin
      abort_total <= '0;
      length_error_total <= '0;
      error_count <= '0;
    end else begin
      if (!flush && !all_reset) begin
        abort_total <= abort_total + 16'(abort_step);
        length_error_total <= length_error_total + 16'(length_error_step);
      end
      error_count <= error_count + 16'(rejected_write);
    end
  end

  // checks
  logic [SUM_W-1:0] quota_total;

  always_comb begin
    quota_total = SUM_W'(cfg_hold_quota);
    for (int w = 0; w < NUM_WL; w++) begin
      quota_total = quota_total + SUM_W'(cfg_wl_quota[w]);
    end
  end

  always @(posedge clk) begin
    if (!own_reset) begin
      quota_sum_kept: assert (quota_sum == quota_total);
      quota_pool: assert (quota_total <= SUM_W'(QUOTA_SUM_MAX));
      abort_rate: assert (abort_capture - abort_seen <= 16'd1 || flush || all_reset);
      length_error_rate: assert (length_error_capture - length_error_seen <= 16'd1 || flush || all_reset);
    end
  end

endmodule
