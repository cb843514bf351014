// Liger-AMBR slice

module ambr_slice
  import ambr_pkg::*;
#(
  parameter int WHEEL_SLOTS = 32
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  // Scan inputs join the chains when they are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0] scan_out,
  input  logic in_valid,
  input  logic [45:0] in_data,
  output logic in_credit,
  output logic out_valid,
  output logic [45:0] out_data,
  input  logic out_credit,
  input  logic cfg_req_valid,
  input  logic cfg_req_write,
  input  logic [9:0] cfg_req_addr,
  input  logic [31:0] cfg_req_wdata,
  output logic cfg_rsp_valid,
  output logic [31:0] cfg_rsp_rdata,
  input  logic tick
);

  // Init
  logic init_active;
  logic init_session_write;
  logic init_bearer_write;
  logic init_entry_write;
  logic [7:0] init_address;

  // Issue
  logic cfg_valid;
  op_t cfg_op;
  logic cfg_taken;
  logic [31:0] cfg_data;
  logic refresh_valid;
  logic [SESSION_BITS-1:0] refresh_session;
  logic refresh_taken;
  logic drr_valid;
  op_t drr_op;
  logic drr_taken;
  logic enq_valid;
  descriptor_t enq_descriptor;
  logic enq_taken;
  logic free_valid;
  logic [ENTRY_BITS-1:0] free_entry;
  logic [COUNT_BITS-1:0] free_count;
  logic session_busy;
  logic [1:0] bearer_busy;
  logic [ENTRY_BANKS-1:0] entry_write_busy;
  logic [2:0] egress_count;
  logic release_room;
  op_t issue_op;
  op_t p1_op;
  op_t p2_op;
  op_t p3_op;
  descriptor_t p3_descriptor;
  logic [LENGTH_BITS-1:0] p1_length;
  descriptor_t head_descriptor;
  logic [ENTRY_BITS-1:0] head_next;

  // Bucket and bearer results
  logic p2_ok;
  logic [CHARGE_BITS-1:0] p2_charge;
  logic p2_bearer_empty;
  logic p2_fits;
  session_word_t p3_session_word;
  logic p3_ok;
  logic p3_charged;
  bearer_word_t p3_bearer_word;
  logic p3_queued;
  logic p3_linked;
  logic [ENTRY_BITS-1:0] p3_link_tail;
  logic p3_dequeued;
  logic p3_emptied;
  logic p3_visit_end;
  logic [BEARERS-1:0] p3_backlog;
  logic [SESSION_BITS-1:0] lookup_session;
  logic [BEARERS-1:0] lookup_backlog;

  // Working set
  logic [MEMBERS-1:0] member_held;
  logic [MEMBERS-1:0][SESSION_BITS-1:0] member_session;
  logic [MEMBERS-1:0][BEARER_BITS-1:0] member_bearer;
  bearer_word_t member_word [MEMBERS];
  logic p3_session_held;
  logic [MEMBER_BITS-1:0] p3_session_member;
  logic p3_bearer_held;
  logic [MEMBER_BITS-1:0] p3_bearer_member;
  logic p3_in_service;
  logic p3_hold;
  logic p3_evict;

  // Wheel
  logic [TICK_BITS-1:0] now;
  logic p3_in_wheel;
  logic [SESSIONS-1:0] due;
  logic take_valid;
  logic [SESSION_BITS-1:0] take_session;
  logic rate_zero_seen;
  logic rate_zero_clear;

  // Reset register
  logic rst_n_q;

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Register the reset port so that its tree starts from a register
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  slc_ingress u_ingress (
    .clk(clk),
    .rst_n(rst_n_q),
    .init_active(init_active),
    .in_valid(in_valid),
    .in_data(in_data),
    .in_credit(in_credit),
    .head_valid(enq_valid),
    .head_descriptor(enq_descriptor),
    .head_taken(enq_taken)
  );

  slc_issue u_issue (
    .clk(clk),
    .rst_n(rst_n_q),
    .init_active(init_active),
    .cfg_valid(cfg_valid),
    .cfg_op(cfg_op),
    .cfg_taken(cfg_taken),
    .refresh_valid(refresh_valid),
    .refresh_session(refresh_session),
    .refresh_taken(refresh_taken),
    .drr_valid(drr_valid),
    .drr_op(drr_op),
    .drr_taken(drr_taken),
    .enq_valid(enq_valid),
    .enq_descriptor(enq_descriptor),
    .enq_taken(enq_taken),
    .free_valid(free_valid),
    .free_entry(free_entry),
    .session_busy(session_busy),
    .bearer_busy(bearer_busy),
    .entry_write_busy(entry_write_busy),
    .egress_count(egress_count),
    .head_descriptor(head_descriptor),
    .release_room(release_room),
    .issue_op(issue_op),
    .p1_op(p1_op),
    .p2_op(p2_op),
    .p3_op(p3_op),
    .p3_descriptor(p3_descriptor),
    .p1_length(p1_length)
  );

  slc_bucket u_bucket (
    .clk(clk),
    .rst_n(rst_n_q),
    .scan_en(scan_en),
    .init_write(init_session_write),
    .init_address(init_address[SESSION_BITS-1:0]),
    .issue_op(issue_op),
    .p1_op(p1_op),
    .p2_op(p2_op),
    .p3_op(p3_op),
    .now(now),
    .p1_length(p1_length),
    .cfg_data(cfg_data),
    .member_held(member_held),
    .member_session(member_session),
    .p2_bearer_empty(p2_bearer_empty),
    .p2_fits(p2_fits),
    .p3_session_held(p3_session_held),
    .p3_session_member(p3_session_member),
    .p3_hold(p3_hold),
    .p3_evict(p3_evict),
    .p2_ok(p2_ok),
    .p2_charge(p2_charge),
    .p3_word(p3_session_word),
    .p3_ok(p3_ok),
    .p3_charged(p3_charged),
    .session_busy(session_busy)
  );

  slc_bqm u_bqm (
    .clk(clk),
    .rst_n(rst_n_q),
    .scan_en(scan_en),
    .init_write(init_bearer_write),
    .init_address(init_address),
    .issue_op(issue_op),
    .p1_op(p1_op),
    .p2_op(p2_op),
    .p3_op(p3_op),
    .cfg_data(cfg_data),
    .member_held(member_held),
    .member_session(member_session),
    .member_bearer(member_bearer),
    .head_next(head_next),
    .p2_ok(p2_ok),
    .p2_charge(p2_charge),
    .p3_bearer_held(p3_bearer_held),
    .p3_bearer_member(p3_bearer_member),
    .p3_hold(p3_hold),
    .p3_evict(p3_evict),
    .lookup_session(lookup_session),
    .lookup_backlog(lookup_backlog),
    .p2_bearer_empty(p2_bearer_empty),
    .p2_fits(p2_fits),
    .p3_word(p3_bearer_word),
    .p3_queued(p3_queued),
    .p3_linked(p3_linked),
    .p3_link_tail(p3_link_tail),
    .p3_dequeued(p3_dequeued),
    .p3_emptied(p3_emptied),
    .p3_visit_end(p3_visit_end),
    .p3_backlog(p3_backlog),
    .bearer_busy(bearer_busy),
    .member_word(member_word)
  );

  slc_dstore u_dstore (
    .clk(clk),
    .rst_n(rst_n_q),
    .init_write(init_entry_write),
    .init_address(init_address[ROW_BITS-1:0]),
    .issue_op(issue_op),
    .issue_descriptor(enq_descriptor),
    .p1_op(p1_op),
    .p3_op(p3_op),
    .p3_charged(p3_charged),
    .p3_dequeued(p3_dequeued),
    .p3_linked(p3_linked),
    .p3_link_tail(p3_link_tail),
    .free_valid(free_valid),
    .free_entry(free_entry),
    .free_count(free_count),
    .entry_write_busy(entry_write_busy),
    .head_descriptor(head_descriptor),
    .head_next(head_next)
  );

  slc_drr u_drr (
    .clk(clk),
    .rst_n(rst_n_q),
    .due(due),
    .take_valid(take_valid),
    .take_session(take_session),
    .lookup_session(lookup_session),
    .lookup_backlog(lookup_backlog),
    .drr_valid(drr_valid),
    .drr_op(drr_op),
    .drr_taken(drr_taken),
    .session_busy(session_busy),
    .bearer_busy(bearer_busy),
    .release_room(release_room),
    .p3_op(p3_op),
    .p3_ok(p3_ok),
    .p3_charged(p3_charged),
    .p3_negative(p3_session_word.level[LEVEL_BITS-1]),
    .p3_bearer_word(p3_bearer_word),
    .p3_queued(p3_queued),
    .p3_emptied(p3_emptied),
    .p3_visit_end(p3_visit_end),
    .p3_backlog(p3_backlog),
    .member_word(member_word),
    .member_held(member_held),
    .member_session(member_session),
    .member_bearer(member_bearer),
    .p3_session_held(p3_session_held),
    .p3_session_member(p3_session_member),
    .p3_bearer_held(p3_bearer_held),
    .p3_bearer_member(p3_bearer_member),
    .p3_in_service(p3_in_service),
    .p3_hold(p3_hold),
    .p3_evict(p3_evict)
  );

  slc_wheel #(
    .WHEEL_SLOTS(WHEEL_SLOTS)
  ) u_wheel (
    .clk(clk),
    .rst_n(rst_n_q),
    .scan_en(scan_en),
    .init_active(init_active),
    .tick(tick),
    .now(now),
    .refresh_valid(refresh_valid),
    .refresh_session(refresh_session),
    .refresh_taken(refresh_taken),
    .p3_op(p3_op),
    .p3_word(p3_session_word),
    .p3_queued(p3_queued),
    .p3_in_service(p3_in_service),
    .p3_hold(p3_hold),
    .p3_evict(p3_evict),
    .p3_backlog(p3_backlog),
    .p3_in_wheel(p3_in_wheel),
    .due(due),
    .take_valid(take_valid),
    .take_session(take_session),
    .rate_zero_seen(rate_zero_seen),
    .rate_zero_clear(rate_zero_clear)
  );

  slc_egress u_egress (
    .clk(clk),
    .rst_n(rst_n_q),
    .release_valid(p3_op.valid && p3_charged && (p3_op.kind == OP_ENQUEUE || p3_op.kind == OP_DEQUEUE)),
    .release_descriptor(p3_descriptor),
    .out_credit(out_credit),
    .out_valid(out_valid),
    .out_data(out_data),
    .fifo_count(egress_count)
  );

  slc_cfg u_cfg (
    .clk(clk),
    .rst_n(rst_n_q),
    .request_rst_n(rst_n),
    .scan_en(scan_en),
    .cfg_req_valid(cfg_req_valid),
    .cfg_req_write(cfg_req_write),
    .cfg_req_addr(cfg_req_addr),
    .cfg_req_wdata(cfg_req_wdata),
    .cfg_rsp_valid(cfg_rsp_valid),
    .cfg_rsp_rdata(cfg_rsp_rdata),
    .init_active(init_active),
    .init_session_write(init_session_write),
    .init_bearer_write(init_bearer_write),
    .init_entry_write(init_entry_write),
    .init_address(init_address),
    .cfg_valid(cfg_valid),
    .cfg_op(cfg_op),
    .cfg_taken(cfg_taken),
    .cfg_data(cfg_data),
    .p3_op(p3_op),
    .p3_session_word(p3_session_word),
    .p3_bearer_word(p3_bearer_word),
    .p3_backlog(p3_backlog),
    .p3_in_wheel(p3_in_wheel),
    .p3_in_service(p3_in_service),
    .free_count(free_count),
    .rate_zero_seen(rate_zero_seen),
    .rate_zero_clear(rate_zero_clear),
    .count_enqueued(enq_taken),
    .count_passed(p3_op.valid && p3_op.kind == OP_ENQUEUE && p3_charged),
    .count_queued(p3_op.valid && p3_op.kind == OP_ENQUEUE && p3_queued),
    .count_dequeued(p3_op.valid && p3_op.kind == OP_DEQUEUE && p3_dequeued)
  );

endmodule
