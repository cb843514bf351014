// Token bucket beside the session SRAM

module slc_bucket
  import ambr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic init_write,
  input  logic [SESSION_BITS-1:0] init_address,
  // Shared records: this unit reads some of their fields
  /* verilator lint_off UNUSEDSIGNAL */
  input  op_t issue_op,
  input  op_t p1_op,
  input  op_t p2_op,
  input  op_t p3_op,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [TICK_BITS-1:0] now,
  input  logic [LENGTH_BITS-1:0] p1_length,
  input  logic [31:0] cfg_data,
  input  logic [MEMBERS-1:0] member_held,
  input  logic [MEMBERS-1:0][SESSION_BITS-1:0] member_session,
  input  logic p2_bearer_empty,
  input  logic p2_fits,
  input  logic p3_session_held,
  input  logic [MEMBER_BITS-1:0] p3_session_member,
  input  logic p3_hold,
  input  logic p3_evict,
  output logic p2_ok,
  output logic [CHARGE_BITS-1:0] p2_charge,
  output session_word_t p3_word,
  output logic p3_ok,
  output logic p3_charged,
  output logic session_busy
);

  session_word_t ram_read_data;
  session_word_t copy_word [MEMBERS];
  session_word_t held_word;
  // Bits 63:61 of a session word are reserved
  /* verilator lint_off UNUSEDSIGNAL */
  session_word_t base_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [MEMBERS-1:0] held_hit;
  logic near;
  logic far;
  logic bucket_op;
  logic [RATE_BITS-1:0] rate_in;
  logic [BURST_BITS-1:0] burst_in;
  logic [TICK_BITS-1:0] last_in;
  logic [TICK_BITS-1:0] elapsed;
  logic [CHARGE_BITS-1:0] charge;

  // Read-stage results
  logic [LEVEL_BITS-1:0] p2_level_q;
  logic [BURST_BITS-1:0] p2_refill_q;
  logic [RATE_BITS-1:0] p2_rate_q;
  logic [BURST_BITS-1:0] p2_burst_q;
  logic [TICK_BITS-1:0] p2_last_q;
  logic p2_near_q;
  logic p2_bucket_q;
  logic [CHARGE_BITS-1:0] p2_charge_q;
  logic [LEVEL_BITS-1:0] p2_burst_less_charge_q;

  // Loop-stage values
  logic [LEVEL_BITS-1:0] level_pick;
  logic signed [LEVEL_BITS+1:0] level_in;
  logic signed [LEVEL_BITS+1:0] sum;
  logic [LEVEL_BITS-1:0] sum_less_charge;
  logic over_burst;
  logic [LEVEL_BITS-1:0] capped;
  logic [LEVEL_BITS-1:0] charged;
  logic charge_enable;
  logic [LEVEL_BITS-1:0] level_out;

  // Write-stage results
  session_word_t p3_word_q;
  logic p3_ok_q;
  logic p3_charged_q;
  logic writes_word;
  logic sram_write;
  logic [MEMBERS-1:0] copy_write;

  // Session SRAM port and write buffer
  logic issue_read;
  logic drain;
  logic direct_write;
  logic buffer_valid_q;
  logic [SESSION_BITS-1:0] buffer_session_q;
  session_word_t buffer_word_q;
  logic ram_enable;
  logic ram_write;
  logic [SESSION_BITS-1:0] ram_address;
  session_word_t ram_data;

  // Write-stage writes of unheld sessions and final write-backs
  assign sram_write = p3_op.valid
                   && ((!p3_session_held && ((p3_op.kind == OP_ENQUEUE && p3_charged_q)
                                             || p3_op.kind == OP_REFRESH
                                             || p3_op.kind == OP_SESSION_WRITE))
                       || p3_evict);
  assign issue_read = issue_op.valid && reads_session(issue_op.kind);

  // A write waits in the buffer while an issue read takes the port.
  // The buffer is drained first when a second write may arrive, which is the only case that stops a read.
  assign session_busy = buffer_valid_q && p3_op.valid
                     && (p3_op.kind == OP_ENQUEUE || p3_op.kind == OP_REFRESH
                         || p3_op.kind == OP_SESSION_WRITE || p3_op.kind == OP_DEQUEUE);
  assign drain = buffer_valid_q && (sram_write || !issue_read);
  assign direct_write = !buffer_valid_q && sram_write && !issue_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_valid_q <= 1'b0;
    end else begin
      buffer_valid_q <= (buffer_valid_q && !drain) || (sram_write && !direct_write);
    end
    if (sram_write && !direct_write) begin
      buffer_session_q <= p3_op.session;
      buffer_word_q <= p3_word_q;
    end
  end

  always_comb begin
    ram_enable = 1'b1;
    ram_write = 1'b1;
    ram_address = issue_op.session;
    ram_data = p3_word_q;
    if (init_write) begin
      ram_address = init_address;
      ram_data = '0;
    end else if (drain) begin
      ram_address = buffer_session_q;
      ram_data = buffer_word_q;
    end else if (direct_write) begin
      ram_address = p3_op.session;
    end else begin
      ram_enable = issue_read;
      ram_write = 1'b0;
    end
  end

  slc_session_ram u_ram (
    .clk(clk),
    .enable(ram_enable),
    .write(ram_write),
    .address(ram_address),
    .write_data(ram_data),
    .read_data(ram_read_data)
  );

  // Pick the newest copy of the session word
  always_comb begin
    near = p2_op.valid && has_session(p2_op.kind) && p2_op.session == p1_op.session;
    far = p3_op.valid && has_session(p3_op.kind) && p3_op.session == p1_op.session;
    held_word = '0;
    for (int m = 0; m < MEMBERS; m++) begin
      held_hit[m] = member_held[m] && member_session[m] == p1_op.session;
      if (held_hit[m]) begin
        held_word = held_word | copy_word[m];
      end
    end
    if (far) begin
      base_word = p3_word_q;
    end else if (|held_hit) begin
      base_word = held_word;
    end else if (buffer_valid_q && buffer_session_q == p1_op.session) begin
      base_word = buffer_word_q;
    end else begin
      base_word = ram_read_data;
    end
  end

  // Take rate, burst and last from the operation ahead while its loop runs
  assign rate_in = near ? p2_rate_q : base_word.rate;
  assign burst_in = near ? p2_burst_q : base_word.burst;
  assign last_in = near ? p2_last_q : base_word.last;
  assign bucket_op = p1_op.kind == OP_ENQUEUE || p1_op.kind == OP_LOAD
                  || p1_op.kind == OP_DEQUEUE || p1_op.kind == OP_REFRESH;
  assign elapsed = now - last_in;

  // Charge ahead of the loop; the late change adds the overhead here
  assign charge = CHARGE_BITS'(p1_length);

  // Read stage: refill multiplier and configuration values
  always_ff @(posedge clk) begin
    p2_level_q <= base_word.level;
    p2_near_q <= near;
    p2_bucket_q <= bucket_op;
    p2_charge_q <= charge;
    if (bucket_op) begin
      p2_refill_q <= BURST_BITS'(elapsed * rate_in);
      p2_last_q <= now;
    end else begin
      p2_refill_q <= '0;
      p2_last_q <= last_in;
    end
    if (p1_op.kind == OP_SESSION_WRITE) begin
      p2_rate_q <= cfg_data[RATE_BITS-1:0];
      p2_burst_q <= cfg_data[31:RATE_BITS];
      p2_burst_less_charge_q <= {1'b0, cfg_data[31:RATE_BITS]} - LEVEL_BITS'(charge);
    end else begin
      p2_rate_q <= rate_in;
      p2_burst_q <= burst_in;
      p2_burst_less_charge_q <= {1'b0, burst_in} - LEVEL_BITS'(charge);
    end
  end

  // The one-cycle loop: take the level of the operation just ahead
  always_comb begin
    if (p2_near_q) begin
      level_pick = p3_word_q.level;
    end else begin
      level_pick = p2_level_q;
    end
    level_in = {{2{level_pick[LEVEL_BITS-1]}}, level_pick};
    sum = level_in + $signed({3'b000, p2_refill_q});
    sum_less_charge = sum[LEVEL_BITS-1:0] - LEVEL_BITS'(p2_charge_q);
    over_burst = sum > $signed({3'b000, p2_burst_q});
    if (over_burst) begin
      capped = {1'b0, p2_burst_q};
      charged = p2_burst_less_charge_q;
    end else begin
      capped = sum[LEVEL_BITS-1:0];
      charged = sum_less_charge;
    end
    p2_ok = over_burst || !sum[LEVEL_BITS+1];
    charge_enable = p2_ok && ((p2_op.kind == OP_ENQUEUE && p2_bearer_empty)
                             || (p2_op.kind == OP_DEQUEUE && p2_fits));
    if (!p2_bucket_q) begin
      level_out = level_in[LEVEL_BITS-1:0];
    end else if (charge_enable) begin
      level_out = charged;
    end else begin
      level_out = capped;
    end
  end

  assign p2_charge = p2_charge_q;

  // Loop result
  always_ff @(posedge clk) begin
    p3_word_q.reserved <= '0;
    p3_word_q.last <= p2_last_q;
    p3_word_q.rate <= p2_rate_q;
    p3_word_q.burst <= p2_burst_q;
    p3_word_q.level <= level_out;
    p3_ok_q <= p2_ok;
    p3_charged_q <= charge_enable;
  end

  // Write stage: held sessions are written in the working set
  assign writes_word = (p3_op.kind == OP_ENQUEUE && p3_charged_q) || p3_op.kind == OP_REFRESH
                    || p3_op.kind == OP_SESSION_WRITE || (p3_op.kind == OP_DEQUEUE && !p3_evict);

  for (genvar m = 0; m < MEMBERS; m++) begin : g_member
    logic gated_clk;
    session_word_t copy_q;

    assign copy_write[m] = p3_op.valid
                        && ((p3_session_held && p3_session_member == MEMBER_BITS'(m) && writes_word)
                            || (p3_hold && p3_op.member == MEMBER_BITS'(m)));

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
  end

  assign p3_word = p3_word_q;
  assign p3_ok = p3_ok_q;
  assign p3_charged = p3_charged_q;

endmodule
