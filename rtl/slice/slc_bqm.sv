// Bearer queue state

module slc_bqm
  import ambr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic init_write,
  input  logic [7:0] init_address,
  // Shared records: this unit reads some of their fields
  /* verilator lint_off UNUSEDSIGNAL */
  input  op_t issue_op,
  input  op_t p1_op,
  input  op_t p2_op,
  input  op_t p3_op,
  input  logic [31:0] cfg_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [MEMBERS-1:0] member_held,
  input  logic [MEMBERS-1:0][SESSION_BITS-1:0] member_session,
  input  logic [MEMBERS-1:0][BEARER_BITS-1:0] member_bearer,
  input  logic [ENTRY_BITS-1:0] head_next,
  input  logic p2_ok,
  input  logic [CHARGE_BITS-1:0] p2_charge,
  input  logic p3_bearer_held,
  input  logic [MEMBER_BITS-1:0] p3_bearer_member,
  input  logic p3_hold,
  input  logic p3_evict,
  input  logic [SESSION_BITS-1:0] lookup_session,
  output logic [BEARERS-1:0] lookup_backlog,
  output logic p2_bearer_empty,
  output logic p2_fits,
  output bearer_word_t p3_word,
  output logic p3_queued,
  output logic p3_linked,
  output logic [ENTRY_BITS-1:0] p3_link_tail,
  output logic p3_dequeued,
  output logic p3_emptied,
  output logic p3_visit_end,
  output logic [BEARERS-1:0] p3_backlog,
  output logic [1:0] bearer_busy,
  output bearer_word_t member_word [MEMBERS]
);

  // Deficit width with a carry bit
  localparam int SUM_BITS = DEFICIT_BITS + 1;

  bearer_word_t ram_read_data [2];
  bearer_word_t copy_word [MEMBERS];
  bearer_word_t held_word;
  bearer_word_t base_word;
  logic [MEMBERS-1:0] held_hit;
  logic near;
  logic far;
  logic [BEARERS-1:0] backlog_q [SESSIONS];

  // Read-stage results
  bearer_word_t p2_word_q;
  logic p2_near_q;
  logic [ENTRY_BITS-1:0] p2_next_q;
  logic [ENTRY_BITS-1:0] next_in;

  // Loop-stage values
  bearer_word_t word_in;
  bearer_word_t word_out;
  logic queued;
  logic dequeue;
  logic [SUM_BITS-1:0] quantum_effective;
  logic [SUM_BITS-1:0] deficit_visit;
  logic [COUNT_BITS-1:0] count_less;
  logic [BEARERS-1:0] backlog_row;
  logic [BEARERS-1:0] bearer_bit;

  // Write-stage results
  bearer_word_t p3_word_q;
  logic p3_queued_q;
  logic p3_linked_q;
  logic [ENTRY_BITS-1:0] p3_link_tail_q;
  logic p3_dequeued_q;
  logic p3_emptied_q;
  logic p3_visit_end_q;
  logic [BEARERS-1:0] p3_backlog_q;
  logic writes_word;
  logic word_write;
  logic switch_write;
  logic [BEARER_BITS-1:0] write_bearer;
  logic write_bank;
  bearer_word_t write_data;
  logic [MEMBERS-1:0] copy_write;
  logic [1:0] buffer_hit;
  bearer_word_t buffer_word [2];

  // Write stage: the word of an unheld bearer, a final write-back or a switch
  assign writes_word = (p3_op.kind == OP_ENQUEUE && p3_queued_q) || p3_op.kind == OP_BEARER_WRITE;
  assign word_write = p3_op.valid && ((!p3_bearer_held && writes_word) || p3_evict);
  assign switch_write = p3_op.valid && p3_op.kind == OP_SWITCH;
  assign write_bearer = switch_write ? member_bearer[p3_op.member] : p3_op.bearer;
  assign write_bank = bearer_bank(p3_op.session[0], write_bearer[0]);
  assign write_data = switch_write ? copy_word[p3_op.member] : p3_word_q;

  // Bearer SRAM banks, each with a write buffer as beside the session SRAM
  for (genvar k = 0; k < 2; k++) begin : g_bank
    logic issue_read;
    logic bank_write;
    logic drain;
    logic direct_write;
    logic buffer_valid_q;
    logic [SESSION_BITS-1:0] buffer_session_q;
    logic [BEARER_BITS-1:0] buffer_bearer_q;
    bearer_word_t buffer_word_q;
    logic ram_enable;
    logic ram_write;
    logic [7:0] ram_address;
    bearer_word_t ram_data;

    assign issue_read = issue_op.valid && reads_bearer(issue_op.kind)
                     && bearer_bank(issue_op.session[0], issue_op.bearer[0]) == 1'(k);
    assign bank_write = (word_write || switch_write) && write_bank == 1'(k);
    assign bearer_busy[k] = buffer_valid_q && p3_op.valid && write_bank == 1'(k)
                         && (p3_op.kind == OP_ENQUEUE || p3_op.kind == OP_BEARER_WRITE
                             || p3_op.kind == OP_DEQUEUE || p3_op.kind == OP_SWITCH);
    assign drain = buffer_valid_q && (bank_write || !issue_read);
    assign direct_write = !buffer_valid_q && bank_write && !issue_read;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        buffer_valid_q <= 1'b0;
      end else begin
        buffer_valid_q <= (buffer_valid_q && !drain) || (bank_write && !direct_write);
      end
      if (bank_write && !direct_write) begin
        buffer_session_q <= p3_op.session;
        buffer_bearer_q <= write_bearer;
        buffer_word_q <= write_data;
      end
    end

    always_comb begin
      ram_enable = 1'b1;
      ram_write = 1'b1;
      ram_address = {issue_op.session, issue_op.bearer[1]};
      ram_data = write_data;
      if (init_write) begin
        ram_address = init_address;
        ram_data = '0;
      end else if (drain) begin
        ram_address = {buffer_session_q, buffer_bearer_q[1]};
        ram_data = buffer_word_q;
      end else if (direct_write) begin
        ram_address = {p3_op.session, write_bearer[1]};
      end else begin
        ram_enable = issue_read;
        ram_write = 1'b0;
      end
    end

    assign buffer_hit[k] = buffer_valid_q && buffer_session_q == p1_op.session && buffer_bearer_q == p1_op.bearer;
    assign buffer_word[k] = buffer_word_q;

    slc_bearer_ram u_ram (
      .clk(clk),
      .enable(ram_enable),
      .write(ram_write),
      .address(ram_address),
      .write_data(ram_data),
      .read_data(ram_read_data[k])
    );
  end

  // Pick the newest copy of the bearer word
  always_comb begin
    near = p2_op.valid && has_bearer(p2_op.kind)
        && p2_op.session == p1_op.session && p2_op.bearer == p1_op.bearer;
    far = p3_op.valid && has_bearer(p3_op.kind)
       && p3_op.session == p1_op.session && p3_op.bearer == p1_op.bearer;
    held_word = '0;
    for (int m = 0; m < MEMBERS; m++) begin
      held_hit[m] = member_held[m] && member_session[m] == p1_op.session
                 && member_bearer[m] == p1_op.bearer;
      if (held_hit[m]) begin
        held_word = held_word | copy_word[m];
      end
    end
    if (far) begin
      base_word = p3_word_q;
    end else if (|held_hit) begin
      base_word = held_word;
    end else if (buffer_hit[bearer_bank(p1_op.session[0], p1_op.bearer[0])]) begin
      base_word = buffer_word[bearer_bank(p1_op.session[0], p1_op.bearer[0])];
    end else begin
      base_word = ram_read_data[bearer_bank(p1_op.session[0], p1_op.bearer[0])];
    end
  end

  always_ff @(posedge clk) begin
    p2_word_q <= base_word;
    p2_near_q <= near;
    p2_next_q <= head_next;
  end

  // Loop stage: take the word of the operation just ahead
  assign word_in = p2_near_q ? p3_word_q : p2_word_q;

  // A link written behind the head's read gives the head's next
  assign next_in = (p3_op.valid && p3_linked_q && p3_link_tail_q == p2_op.entry) ? p3_op.entry : p2_next_q;
  assign bearer_bit = BEARERS'(1) << p2_op.bearer;

  // Backlog of the session, with the write stage's update forwarded
  always_comb begin
    backlog_row = backlog_q[p2_op.session];
    if (p3_op.valid && p3_op.session == p2_op.session) begin
      if (p3_op.kind == OP_ENQUEUE && p3_queued_q) begin
        backlog_row = backlog_row | (BEARERS'(1) << p3_op.bearer);
      end
      if (p3_op.kind == OP_DEQUEUE && p3_emptied_q) begin
        backlog_row = backlog_row & ~(BEARERS'(1) << p3_op.bearer);
      end
    end
  end

  assign p2_bearer_empty = (backlog_row & bearer_bit) == '0;

  // Deficit of the visit; a visit that opens adds the effective quantum
  always_comb begin
    if (word_in.quantum > QUANTUM_BITS'(MAX_CHARGE)) begin
      quantum_effective = SUM_BITS'(word_in.quantum);
    end else begin
      quantum_effective = SUM_BITS'(MAX_CHARGE);
    end
    if (word_in.visit_open) begin
      deficit_visit = SUM_BITS'(word_in.deficit);
    end else begin
      deficit_visit = SUM_BITS'(word_in.deficit) + quantum_effective;
    end
  end

  assign p2_fits = deficit_visit >= SUM_BITS'(p2_charge);
  assign queued = p2_op.kind == OP_ENQUEUE && !(p2_ok && p2_bearer_empty);
  assign dequeue = p2_op.kind == OP_DEQUEUE && p2_ok && p2_fits;
  assign count_less = word_in.count - COUNT_BITS'(1);

  // Update the bearer word
  always_comb begin
    word_out = word_in;
    if (queued) begin
      word_out.tail = p2_op.entry;
      word_out.count = word_in.count + COUNT_BITS'(1);
      if (word_in.count == '0) begin
        word_out.head = p2_op.entry;
      end
    end
    if (dequeue) begin
      word_out.head = next_in;
      word_out.count = count_less;
      if (count_less == '0) begin
        word_out.deficit = '0;
        word_out.visit_open = 1'b0;
      end else begin
        word_out.deficit = DEFICIT_BITS'(deficit_visit - SUM_BITS'(p2_charge));
        word_out.visit_open = 1'b1;
      end
    end
    if (p2_op.kind == OP_DEQUEUE && p2_ok && !p2_fits) begin
      word_out.deficit = DEFICIT_BITS'(deficit_visit);
      word_out.visit_open = 1'b0;
    end
    if (p2_op.kind == OP_BEARER_WRITE) begin
      word_out.quantum = cfg_data[QUANTUM_BITS-1:0];
      word_out.select = cfg_data[QUANTUM_BITS+SELECT_BITS-1:QUANTUM_BITS];
    end
  end

  // Loop result
  always_ff @(posedge clk) begin
    p3_word_q <= word_out;
    p3_queued_q <= queued;
    p3_linked_q <= queued && word_in.count != '0;
    p3_link_tail_q <= word_in.tail;
    p3_dequeued_q <= dequeue;
    p3_emptied_q <= dequeue && count_less == '0;
    p3_visit_end_q <= (dequeue && count_less == '0) || (p2_op.kind == OP_DEQUEUE && p2_ok && !p2_fits);
    if (queued) begin
      p3_backlog_q <= backlog_row | bearer_bit;
    end else if (dequeue && count_less == '0) begin
      p3_backlog_q <= backlog_row & ~bearer_bit;
    end else begin
      p3_backlog_q <= backlog_row;
    end
  end

  // Backlog map
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < SESSIONS; s++) begin
        backlog_q[s] <= '0;
      end
    end else if (p3_op.valid && p3_op.kind == OP_ENQUEUE && p3_queued_q) begin
      backlog_q[p3_op.session][p3_op.bearer] <= 1'b1;
    end else if (p3_op.valid && p3_op.kind == OP_DEQUEUE && p3_emptied_q) begin
      backlog_q[p3_op.session][p3_op.bearer] <= 1'b0;
    end
  end

  assign lookup_backlog = backlog_q[lookup_session];

  // Working-set bearer words
  for (genvar m = 0; m < MEMBERS; m++) begin : g_member
    logic gated_clk;
    bearer_word_t copy_q;

    assign copy_write[m] = p3_op.valid
                        && ((p3_bearer_held && p3_bearer_member == MEMBER_BITS'(m)
                             && (writes_word || (p3_op.kind == OP_DEQUEUE && !p3_evict)))
                            || ((p3_hold || p3_op.kind == OP_SWITCH) && p3_op.member == MEMBER_BITS'(m)));

    ambr_clock_gate u_gate (
      .clk(clk),
      .enable(copy_write[m]),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      copy_q <= p3_word_q;
    end

    assign copy_word[m] = copy_q;
    assign member_word[m] = copy_q;
  end

  assign p3_word = p3_word_q;
  assign p3_queued = p3_queued_q;
  assign p3_linked = p3_linked_q;
  assign p3_link_tail = p3_link_tail_q;
  assign p3_dequeued = p3_dequeued_q;
  assign p3_emptied = p3_emptied_q;
  assign p3_visit_end = p3_visit_end_q;
  assign p3_backlog = p3_backlog_q;

endmodule
