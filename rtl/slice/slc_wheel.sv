// Timing wheel, divider and refresh walker

module slc_wheel
  import ambr_pkg::*;
#(
  parameter int WHEEL_SLOTS = 64
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic init_active,
  input  logic tick,
  output logic [TICK_BITS-1:0] now,
  output logic refresh_valid,
  output logic [SESSION_BITS-1:0] refresh_session,
  input  logic refresh_taken,
  // Shared records: this unit reads some of their fields
  /* verilator lint_off UNUSEDSIGNAL */
  input  op_t p3_op,
  input  session_word_t p3_word,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic p3_queued,
  input  logic p3_in_service,
  input  logic p3_hold,
  input  logic p3_evict,
  input  logic [BEARERS-1:0] p3_backlog,
  output logic p3_in_wheel,
  output logic [SESSIONS-1:0] due,
  input  logic take_valid,
  input  logic [SESSION_BITS-1:0] take_session,
  output logic rate_zero_seen,
  input  logic rate_zero_clear
);

  // Quotient width: the horizon is at most 127 ticks
  localparam int QUOTIENT_BITS = 7;
  localparam int REMAINDER_BITS = LEVEL_BITS + 1;
  localparam int HORIZON = WHEEL_SLOTS - 1;
  localparam int ROW_COUNT = WHEEL_SLOTS - 1;
  localparam int INDEX_BITS = $clog2(WHEEL_SLOTS);

  // Divider stage contents
  typedef struct packed {
    logic valid;
    logic [SESSION_BITS-1:0] session;
    logic [REMAINDER_BITS-1:0] remainder;
    logic [RATE_BITS-1:0] rate;
    logic [QUOTIENT_BITS-1:0] quotient;
    logic saturated;
    logic rewritten;
  } division_t;

  logic tick_q;
  logic [TICK_BITS-1:0] now_q;
  logic refresh_pending_q;
  logic [SESSIONS-1:0] in_wheel_q;
  logic [SESSIONS-1:0] due_q;
  logic [SESSIONS-1:0] waiting_q;
  logic [SESSIONS-1:0] row_falls;
  logic [INDEX_BITS-1:0] current_q;
  logic [INDEX_BITS-1:0] falling_q;
  logic rate_zero_seen_q;
  logic request;
  logic [LEVEL_BITS-1:0] need;
  division_t stage_q [4];
  division_t stage_d [4];
  // The last step's remainder and rate are not needed
  /* verilator lint_off UNUSEDSIGNAL */
  division_t final_step;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [INDEX_BITS-1:0] delay;
  logic [INDEX_BITS:0] row_sum;
  logic [INDEX_BITS-1:0] insert_row;
  logic insert_falls;
  logic insert_due;
  logic insert_wheel;
  logic [SESSIONS-1:0] insert_bits;
  logic [SESSIONS-1:0] take_bits;
  logic session_write;
  logic [SESSIONS-1:0] write_bits;
  logic final_rewritten;
  logic [SESSIONS-1:0] leave_row;

  // Time base
  always_ff @(posedge clk) begin
    tick_q <= tick;
    if (!rst_n) begin
      now_q <= '0;
      refresh_pending_q <= 1'b0;
    end else begin
      if (tick_q) begin
        now_q <= now_q + TICK_BITS'(1);
      end
      if (tick_q && !init_active) begin
        refresh_pending_q <= 1'b1;
      end else if (refresh_taken) begin
        refresh_pending_q <= 1'b0;
      end
    end
  end

  assign now = now_q;
  assign refresh_valid = refresh_pending_q;
  assign refresh_session = now_q[SESSION_BITS-1:0];

  // Sessions that go into the wheel at the write stage
  assign p3_in_wheel = in_wheel_q[p3_op.session];
  assign request = p3_op.valid
                && ((p3_op.kind == OP_ENQUEUE && p3_queued && !p3_in_wheel && !p3_in_service)
                    || (p3_op.kind == OP_LOAD && !p3_hold && p3_backlog != '0)
                    || (p3_evict && p3_backlog != '0));
  assign need = p3_word.level[LEVEL_BITS-1] ? LEVEL_BITS'(-p3_word.level) : '0;

  // A session write at the write stage: the session's delay was divided by its old rate, so a
  // session that waits in a row goes into the due bitmap, and one in the divider goes there when it
  // leaves it. Its next load inserts it again with the new rate.
  assign session_write = p3_op.valid && p3_op.kind == OP_SESSION_WRITE;
  always_comb begin
    write_bits = '0;
    if (session_write) begin
      write_bits[p3_op.session] = 1'b1;
    end
  end

  // One restoring step of the divider
  function automatic division_t divide_step(division_t value, int bit_index);
    division_t result;
    logic [REMAINDER_BITS-1:0] divisor;
    result = value;
    divisor = REMAINDER_BITS'(value.rate) << bit_index;
    if (value.remainder >= divisor) begin
      result.remainder = value.remainder - divisor;
      result.quotient[bit_index] = 1'b1;
    end
    return result;
  endfunction

  // Divider: ceil(need / rate) as floor((need + rate - 1) / rate)
  always_comb begin
    stage_d[0].valid = request;
    stage_d[0].session = p3_op.session;
    stage_d[0].rate = p3_word.rate;
    stage_d[0].remainder = REMAINDER_BITS'(need) + REMAINDER_BITS'(p3_word.rate) - REMAINDER_BITS'(p3_word.rate != '0);
    stage_d[0].quotient = '0;
    stage_d[0].saturated = 1'b0;
    stage_d[0].rewritten = 1'b0;
    stage_d[1] = stage_q[0];
    stage_d[1].saturated = stage_q[0].rate == '0
                        || stage_q[0].remainder >= (REMAINDER_BITS'(stage_q[0].rate) << QUOTIENT_BITS);
    stage_d[1] = divide_step(divide_step(stage_d[1], 6), 5);
    stage_d[2] = divide_step(divide_step(stage_q[1], 4), 3);
    stage_d[3] = divide_step(divide_step(stage_q[2], 2), 1);
    final_step = divide_step(stage_q[3], 0);
    for (int i = 1; i < 4; i++) begin
      stage_d[i].rewritten = stage_q[i-1].rewritten
                           || (stage_q[i-1].valid && session_write && stage_q[i-1].session == p3_op.session);
    end
    final_rewritten = stage_q[3].rewritten
                   || (stage_q[3].valid && session_write && stage_q[3].session == p3_op.session);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        stage_q[i].valid <= 1'b0;
      end
    end else begin
      for (int i = 0; i < 4; i++) begin
        stage_q[i] <= stage_d[i];
      end
    end
  end

  // Delay of the insertion, saturated at the horizon
  always_comb begin
    if (final_step.saturated || final_step.quotient >= QUOTIENT_BITS'(HORIZON)) begin
      delay = INDEX_BITS'(HORIZON);
    end else begin
      delay = INDEX_BITS'(final_step.quotient);
    end
    row_sum = {1'b0, current_q} + {1'b0, delay};
    if (row_sum >= (INDEX_BITS+1)'(ROW_COUNT)) begin
      insert_row = INDEX_BITS'(row_sum - (INDEX_BITS+1)'(ROW_COUNT));
    end else begin
      insert_row = INDEX_BITS'(row_sum);
    end
    insert_falls = insert_row == falling_q;
    insert_due = final_step.valid && (delay == '0 || (tick_q && insert_falls) || final_rewritten);
    insert_wheel = final_step.valid && !insert_due;
    insert_bits = '0;
    insert_bits[final_step.session] = 1'b1;
    take_bits = '0;
    take_bits[take_session] = take_valid;
  end

  // Row of each waiting session
  // A session waits in one row at a time: an enqueue inserts it only when it is not in the wheel,
  // and a load or an eviction inserts it as it leaves service, so a row number per session holds
  // what a bitmap per row would.
  for (genvar s = 0; s < SESSIONS; s++) begin : g_session
    logic gated_clk;
    logic [INDEX_BITS-1:0] row_q;

    ambr_clock_gate u_gate (
      .clk(clk),
      .enable(insert_wheel && final_step.session == SESSION_BITS'(s)),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      row_q <= insert_row;
    end

    assign row_falls[s] = waiting_q[s] && row_q == falling_q;
  end

  // Sessions that leave their row in this cycle: on their row's tick, or on a write of the session
  assign leave_row = (tick_q ? row_falls : '0) | (waiting_q & write_bits);

  // Rows: the row after the current one falls due on each tick
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_q <= '0;
      falling_q <= INDEX_BITS'(1);
    end else if (tick_q && !init_active) begin
      if (current_q == INDEX_BITS'(ROW_COUNT - 1)) begin
        current_q <= '0;
      end else begin
        current_q <= current_q + INDEX_BITS'(1);
      end
      if (falling_q == INDEX_BITS'(ROW_COUNT - 1)) begin
        falling_q <= '0;
      end else begin
        falling_q <= falling_q + INDEX_BITS'(1);
      end
    end
  end

  // Sessions held in a row; init empties every row
  always_ff @(posedge clk) begin
    if (!rst_n || init_active) begin
      waiting_q <= '0;
    end else begin
      waiting_q <= (waiting_q & ~leave_row) | (insert_wheel ? insert_bits : '0);
    end
  end

  // Due bitmap and wheel membership
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      due_q <= '0;
      in_wheel_q <= '0;
      rate_zero_seen_q <= 1'b0;
    end else begin
      if (!init_active) begin
        due_q <= (due_q | leave_row | (insert_due ? insert_bits : '0)) & ~take_bits;
      end
      // Shift only when there is a request: the session of an invalid operation is unknown after
      // reset, and an unknown shift would leave every bit unknown in four-state simulation
      in_wheel_q <= (in_wheel_q | (request ? SESSIONS'(1) << p3_op.session : SESSIONS'(0))) & ~take_bits;
      if (final_step.valid && !final_rewritten && final_step.rate == '0) begin
        rate_zero_seen_q <= 1'b1;
      end else if (rate_zero_clear) begin
        rate_zero_seen_q <= 1'b0;
      end
    end
  end

  assign due = due_q;
  assign rate_zero_seen = rate_zero_seen_q;

endmodule
