// Deficit round-robin scheduler and its working set

module slc_drr
  import ambr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [SESSIONS-1:0] due,
  output logic take_valid,
  output logic [SESSION_BITS-1:0] take_session,
  output logic [SESSION_BITS-1:0] lookup_session,
  input  logic [BEARERS-1:0] lookup_backlog,
  output logic drr_valid,
  output op_t drr_op,
  input  logic drr_taken,
  input  logic session_busy,
  input  logic [1:0] bearer_busy,
  input  logic release_room,
  // Shared records: this unit reads some of their fields
  /* verilator lint_off UNUSEDSIGNAL */
  input  op_t p3_op,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic p3_ok,
  input  logic p3_charged,
  input  logic p3_negative,
  // Shared records: this unit reads some of their fields
  /* verilator lint_off UNUSEDSIGNAL */
  input  bearer_word_t p3_bearer_word,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic p3_queued,
  input  logic p3_emptied,
  input  logic p3_visit_end,
  input  logic [BEARERS-1:0] p3_backlog,
  input  bearer_word_t member_word [MEMBERS],
  output logic [MEMBERS-1:0] member_held,
  output logic [MEMBERS-1:0][SESSION_BITS-1:0] member_session,
  output logic [MEMBERS-1:0][BEARER_BITS-1:0] member_bearer,
  output logic p3_session_held,
  output logic [MEMBER_BITS-1:0] p3_session_member,
  output logic p3_bearer_held,
  output logic [MEMBER_BITS-1:0] p3_bearer_member,
  output logic p3_in_service,
  output logic p3_hold,
  output logic p3_evict
);

  typedef enum logic [1:0] {
    MEMBER_FREE,
    MEMBER_LOADING,
    MEMBER_HELD
  } member_state_t;

  member_state_t state_q [MEMBERS];
  logic [SESSION_BITS-1:0] session_q [MEMBERS];
  logic [BEARER_BITS-1:0] bearer_q [MEMBERS];
  logic [MEMBERS-1:0] busy_q;
  logic [MEMBERS-1:0] visit_ended_q;
  logic [BEARERS-1:0] backlog_q [MEMBERS];
  logic [BEARER_BITS-1:0] pointer_q [SESSIONS];
  logic [SESSION_BITS-1:0] take_pointer_q;
  logic [MEMBER_BITS-1:0] turn_q;
  logic taken_valid_q;
  logic [SESSION_BITS-1:0] taken_session_q;

  logic [MEMBERS-1:0] p3_mine;
  logic p3_scheduler_op;
  logic [MEMBERS-1:0] candidate;
  op_t candidate_op [MEMBERS];
  logic [MEMBERS-1:0] eligible;
  logic [MEMBER_BITS-1:0] chosen;
  logic free_found;
  logic [MEMBER_BITS-1:0] free_member;
  logic [BEARER_BITS-1:0] load_bearer;

  // First set bit at or after a start position, rotating
  function automatic logic [BEARER_BITS-1:0] first_bearer(logic [BEARERS-1:0] bits, logic [BEARER_BITS-1:0] start);
    logic [BEARER_BITS-1:0] found;
    found = start;
    for (int i = BEARERS - 1; i >= 0; i--) begin
      if (bits[BEARER_BITS'(start + BEARER_BITS'(i))]) begin
        found = BEARER_BITS'(start + BEARER_BITS'(i));
      end
    end
    return found;
  endfunction

  // Take a due session by rotating priority while a member is free; it joins the member a cycle later
  always_comb begin
    take_session = '0;
    take_valid = 1'b0;
    for (int i = SESSIONS - 1; i >= 0; i--) begin
      if (due[SESSION_BITS'(take_pointer_q + SESSION_BITS'(i))]) begin
        take_session = SESSION_BITS'(take_pointer_q + SESSION_BITS'(i));
        take_valid = 1'b1;
      end
    end
    free_found = 1'b0;
    free_member = '0;
    for (int m = MEMBERS - 1; m >= 0; m--) begin
      if (state_q[m] == MEMBER_FREE) begin
        free_found = 1'b1;
        free_member = MEMBER_BITS'(m);
      end
    end
    take_valid = take_valid && free_found && !taken_valid_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_valid_q <= 1'b0;
    end else begin
      taken_valid_q <= take_valid;
    end
    taken_session_q <= take_session;
  end

  // Working set as the pipeline sees it
  always_comb begin
    for (int m = 0; m < MEMBERS; m++) begin
      member_held[m] = state_q[m] == MEMBER_HELD;
      member_session[m] = session_q[m];
      member_bearer[m] = bearer_q[m];
    end
  end

  // Write-stage lookups
  always_comb begin
    p3_session_held = 1'b0;
    p3_session_member = '0;
    p3_bearer_held = 1'b0;
    p3_bearer_member = '0;
    p3_in_service = 1'b0;
    for (int m = 0; m < MEMBERS; m++) begin
      if (state_q[m] == MEMBER_HELD && session_q[m] == p3_op.session) begin
        p3_session_held = 1'b1;
        p3_session_member = MEMBER_BITS'(m);
        if (bearer_q[m] == p3_op.bearer) begin
          p3_bearer_held = 1'b1;
          p3_bearer_member = MEMBER_BITS'(m);
        end
      end
      if (state_q[m] != MEMBER_FREE && session_q[m] == p3_op.session) begin
        p3_in_service = 1'b1;
      end
    end
    if (taken_valid_q && taken_session_q == p3_op.session) begin
      p3_in_service = 1'b1;
    end
  end

  assign p3_scheduler_op = p3_op.valid
                        && (p3_op.kind == OP_LOAD || p3_op.kind == OP_DEQUEUE || p3_op.kind == OP_SWITCH);
  assign p3_hold = p3_op.valid && p3_op.kind == OP_LOAD && p3_ok && p3_backlog != '0;
  assign p3_evict = p3_op.valid && p3_op.kind == OP_DEQUEUE
                 && (!p3_ok || (p3_charged && (p3_negative || p3_backlog == '0)));

  for (genvar m = 0; m < MEMBERS; m++) begin : g_mine
    assign p3_mine[m] = p3_scheduler_op && p3_op.member == MEMBER_BITS'(m);
  end

  // A taken session's load reads the first backlogged bearer at or after its current one
  assign lookup_session = taken_session_q;
  assign load_bearer = first_bearer(lookup_backlog, pointer_q[taken_session_q]);

  // Next operation of each member
  always_comb begin
    for (int m = 0; m < MEMBERS; m++) begin
      logic [BEARER_BITS-1:0] next_bearer;
      candidate[m] = 1'b0;
      candidate_op[m] = '0;
      candidate_op[m].valid = 1'b1;
      candidate_op[m].session = session_q[m];
      candidate_op[m].member = MEMBER_BITS'(m);
      next_bearer = first_bearer(backlog_q[m], bearer_q[m] + BEARER_BITS'(1));
      if (busy_q[m]) begin
        // Continue from the write stage: after a held load, a switch, or a dequeue that kept its visit open
        if (p3_mine[m] && p3_bearer_word.count != '0
            && ((p3_op.kind == OP_DEQUEUE && p3_charged && !p3_negative && !p3_visit_end)
                || p3_hold
                || p3_op.kind == OP_SWITCH)) begin
          candidate[m] = 1'b1;
          candidate_op[m].kind = OP_DEQUEUE;
          candidate_op[m].bearer = p3_op.bearer;
          candidate_op[m].entry = p3_bearer_word.head;
        end
      end else if (state_q[m] == MEMBER_LOADING) begin
        candidate[m] = 1'b1;
        candidate_op[m].kind = OP_LOAD;
        candidate_op[m].bearer = bearer_q[m];
      end else if (state_q[m] == MEMBER_HELD) begin
        if (member_word[m].count != '0 && !visit_ended_q[m]) begin
          candidate[m] = 1'b1;
          candidate_op[m].kind = OP_DEQUEUE;
          candidate_op[m].bearer = bearer_q[m];
          candidate_op[m].entry = member_word[m].head;
        end else if (next_bearer == bearer_q[m] && member_word[m].count != '0) begin
          candidate[m] = 1'b1;
          candidate_op[m].kind = OP_DEQUEUE;
          candidate_op[m].bearer = bearer_q[m];
          candidate_op[m].entry = member_word[m].head;
        end else if (backlog_q[m] != '0) begin
          candidate[m] = 1'b1;
          candidate_op[m].kind = OP_SWITCH;
          candidate_op[m].bearer = next_bearer;
        end
      end
    end
  end

  // Keep only operations whose ports are free
  always_comb begin
    for (int m = 0; m < MEMBERS; m++) begin
      eligible[m] = candidate[m];
      if (reads_session(candidate_op[m].kind) && session_busy) begin
        eligible[m] = 1'b0;
      end
      if (reads_bearer(candidate_op[m].kind)
          && bearer_busy[bearer_bank(candidate_op[m].session[0], candidate_op[m].bearer[0])]) begin
        eligible[m] = 1'b0;
      end
      if (may_release(candidate_op[m].kind) && !release_room) begin
        eligible[m] = 1'b0;
      end
    end
    drr_valid = 1'b0;
    chosen = '0;
    for (int i = MEMBERS - 1; i >= 0; i--) begin
      if (eligible[MEMBER_BITS'(turn_q + MEMBER_BITS'(i))]) begin
        drr_valid = 1'b1;
        chosen = MEMBER_BITS'(turn_q + MEMBER_BITS'(i));
      end
    end
    drr_op = candidate_op[chosen];
  end

  // Member state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int m = 0; m < MEMBERS; m++) begin
        state_q[m] <= MEMBER_FREE;
      end
      busy_q <= '0;
      take_pointer_q <= '0;
      turn_q <= '0;
    end else begin
      if (take_valid) begin
        take_pointer_q <= take_session + SESSION_BITS'(1);
      end
      if (taken_valid_q) begin
        state_q[free_member] <= MEMBER_LOADING;
        session_q[free_member] <= taken_session_q;
        bearer_q[free_member] <= load_bearer;
      end
      for (int m = 0; m < MEMBERS; m++) begin
        if (state_q[m] != MEMBER_FREE && p3_op.valid && p3_op.session == session_q[m]) begin
          if (p3_op.kind == OP_ENQUEUE && p3_queued) begin
            backlog_q[m][p3_op.bearer] <= 1'b1;
          end
          if (p3_op.kind == OP_DEQUEUE && p3_emptied) begin
            backlog_q[m][p3_op.bearer] <= 1'b0;
          end
        end
        if (p3_mine[m]) begin
          busy_q[m] <= 1'b0;
          if (p3_op.kind == OP_LOAD) begin
            if (p3_hold) begin
              state_q[m] <= MEMBER_HELD;
              bearer_q[m] <= p3_op.bearer;
              backlog_q[m] <= p3_backlog;
              visit_ended_q[m] <= 1'b0;
            end else begin
              state_q[m] <= MEMBER_FREE;
            end
          end
          if (p3_op.kind == OP_DEQUEUE) begin
            visit_ended_q[m] <= p3_visit_end;
            if (p3_evict) begin
              state_q[m] <= MEMBER_FREE;
            end
          end
          if (p3_op.kind == OP_SWITCH) begin
            bearer_q[m] <= p3_op.bearer;
            visit_ended_q[m] <= 1'b0;
          end
        end
      end
      if (drr_taken) begin
        busy_q[chosen] <= 1'b1;
        turn_q <= chosen + MEMBER_BITS'(1);
        if (drr_op.kind == OP_DEQUEUE) begin
          visit_ended_q[chosen] <= 1'b0;
        end
      end
    end
  end

  // A held session always has backlog, so it always has a next operation
  for (genvar m = 0; m < MEMBERS; m++) begin : g_check
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) state_q[m] == MEMBER_HELD |-> backlog_q[m] != '0);
  end

  // Current bearer of every session, kept at the end of each service
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < SESSIONS; s++) begin
        pointer_q[s] <= '0;
      end
    end else if (p3_evict) begin
      pointer_q[p3_op.session] <= p3_visit_end ? p3_op.bearer + BEARER_BITS'(1) : p3_op.bearer;
    end
  end

endmodule
