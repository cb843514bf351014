// Operation issue and pipeline stages

module slc_issue
  import ambr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic init_active,
  input  logic cfg_valid,
  input  op_t cfg_op,
  output logic cfg_taken,
  input  logic refresh_valid,
  input  logic [SESSION_BITS-1:0] refresh_session,
  output logic refresh_taken,
  input  logic drr_valid,
  input  op_t drr_op,
  output logic drr_taken,
  input  logic enq_valid,
  input  descriptor_t enq_descriptor,
  output logic enq_taken,
  input  logic free_valid,
  input  logic [ENTRY_BITS-1:0] free_entry,
  input  logic session_busy,
  input  logic [1:0] bearer_busy,
  input  logic [ENTRY_BANKS-1:0] entry_write_busy,
  input  logic [2:0] egress_count,
  input  descriptor_t head_descriptor,
  output logic release_room,
  output op_t issue_op,
  output op_t p1_op,
  output op_t p2_op,
  output op_t p3_op,
  output descriptor_t p3_descriptor,
  output logic [LENGTH_BITS-1:0] p1_length
);

  // Egress FIFO depth
  localparam int EGRESS_DEPTH = 4;

  op_t p1_q;
  op_t p2_q;
  op_t p3_q;
  descriptor_t p1_descriptor_q;
  descriptor_t p2_descriptor_q;
  descriptor_t p3_descriptor_q;
  logic prefer_enqueue_q;
  logic prefer_enqueue_d;
  op_t enq_op;
  op_t refresh_op;
  logic [2:0] in_flight_d;
  logic [2:0] in_flight_q;
  logic cfg_ready;
  logic refresh_ready;
  logic drr_ready;
  logic enq_ready;

  // Count releases that will be in flight next cycle, so that the room check starts from registers
  always_comb begin
    in_flight_d = 3'd0;
    if (issue_op.valid && may_release(issue_op.kind)) begin
      in_flight_d = in_flight_d + 3'd1;
    end
    if (p1_q.valid && may_release(p1_q.kind)) begin
      in_flight_d = in_flight_d + 3'd1;
    end
    if (p2_q.valid && may_release(p2_q.kind)) begin
      in_flight_d = in_flight_d + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight_q <= 3'd0;
    end else begin
      in_flight_q <= in_flight_d;
    end
  end

  assign release_room = ({1'b0, egress_count} + {1'b0, in_flight_q}) < 4'(EGRESS_DEPTH);

  // Check the ports an operation needs at issue
  function automatic logic can_start(op_kind_t kind, logic bank, logic session_used, logic [1:0] bearer_used,
                                     logic room);
    logic ready;
    ready = 1'b1;
    if (reads_session(kind) && session_used) begin
      ready = 1'b0;
    end
    if (reads_bearer(kind) && bearer_used[bank]) begin
      ready = 1'b0;
    end
    if (may_release(kind) && !room) begin
      ready = 1'b0;
    end
    return ready;
  endfunction

  // Form the enqueue and refresh operations
  always_comb begin
    enq_op = '0;
    enq_op.valid = 1'b1;
    enq_op.kind = OP_ENQUEUE;
    enq_op.session = enq_descriptor.context_id[CONTEXT_BITS-1:3];
    enq_op.bearer = enq_descriptor.bearer;
    enq_op.entry = free_entry;
    refresh_op = '0;
    refresh_op.valid = 1'b1;
    refresh_op.kind = OP_REFRESH;
    refresh_op.session = refresh_session;
  end

  assign cfg_ready = cfg_valid
                   && can_start(cfg_op.kind, bearer_bank(cfg_op.session[0], cfg_op.bearer[0]),
                                session_busy, bearer_busy, release_room);
  assign refresh_ready = refresh_valid
                   && can_start(refresh_op.kind, bearer_bank(refresh_op.session[0], refresh_op.bearer[0]),
                                session_busy, bearer_busy, release_room);
  assign drr_ready = drr_valid
                   && can_start(drr_op.kind, bearer_bank(drr_op.session[0], drr_op.bearer[0]),
                                session_busy, bearer_busy, release_room);
  assign enq_ready = enq_valid && free_valid && !entry_write_busy[free_entry[ENTRY_BITS-1:ROW_BITS]]
                  && can_start(enq_op.kind, bearer_bank(enq_op.session[0], enq_op.bearer[0]),
                               session_busy, bearer_busy, release_room);

  // Choose one operation; configuration and refresh wait for nothing else
  always_comb begin
    cfg_taken = 1'b0;
    refresh_taken = 1'b0;
    drr_taken = 1'b0;
    enq_taken = 1'b0;
    prefer_enqueue_d = prefer_enqueue_q;
    issue_op = '0;
    if (init_active) begin
      issue_op = '0;
    end else if (cfg_valid) begin
      cfg_taken = cfg_ready;
      if (cfg_ready) begin
        issue_op = cfg_op;
      end
    end else if (refresh_valid) begin
      refresh_taken = refresh_ready;
      if (refresh_ready) begin
        issue_op = refresh_op;
      end
    end else if (enq_ready && (prefer_enqueue_q || !drr_ready)) begin
      enq_taken = 1'b1;
      issue_op = enq_op;
      prefer_enqueue_d = 1'b0;
    end else if (drr_ready) begin
      drr_taken = 1'b1;
      issue_op = drr_op;
      prefer_enqueue_d = 1'b1;
    end
  end

  // Pipeline stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_q.valid <= 1'b0;
      p2_q.valid <= 1'b0;
      p3_q.valid <= 1'b0;
      prefer_enqueue_q <= 1'b0;
    end else begin
      p1_q <= issue_op;
      p2_q <= p1_q;
      p3_q <= p2_q;
      prefer_enqueue_q <= prefer_enqueue_d;
    end
  end

  // Descriptors; a dequeue takes its head from the store at the read stage
  always_ff @(posedge clk) begin
    p1_descriptor_q <= enq_descriptor;
    if (p1_q.kind == OP_DEQUEUE) begin
      p2_descriptor_q <= head_descriptor;
    end else begin
      p2_descriptor_q <= p1_descriptor_q;
    end
    p3_descriptor_q <= p2_descriptor_q;
  end

  assign p1_length = (p1_q.kind == OP_DEQUEUE) ? head_descriptor.length : p1_descriptor_q.length;
  assign p1_op = p1_q;
  assign p2_op = p2_q;
  assign p3_op = p3_q;
  assign p3_descriptor = p3_descriptor_q;

endmodule
