// Descriptor store and free list

module slc_dstore
  import ambr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic init_write,
  input  logic [ROW_BITS-1:0] init_address,
  // Shared records: this unit reads some of their fields
  /* verilator lint_off UNUSEDSIGNAL */
  input  op_t issue_op,
  /* verilator lint_on UNUSEDSIGNAL */
  input  descriptor_t issue_descriptor,
  // Shared records: this unit reads some of their fields
  /* verilator lint_off UNUSEDSIGNAL */
  input  op_t p1_op,
  input  op_t p3_op,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic p3_charged,
  input  logic p3_dequeued,
  input  logic p3_linked,
  input  logic [ENTRY_BITS-1:0] p3_link_tail,
  output logic free_valid,
  output logic [ENTRY_BITS-1:0] free_entry,
  output logic [COUNT_BITS-1:0] free_count,
  output logic [ENTRY_BANKS-1:0] entry_write_busy,
  output descriptor_t head_descriptor,
  output logic [ENTRY_BITS-1:0] head_next
);

  // Mask of the next field in an entry word
  localparam logic [WORD_BITS-1:0] NEXT_MASK = {{ENTRY_BITS{1'b1}}, {(WORD_BITS-ENTRY_BITS){1'b0}}};

  entry_word_t read_data [ENTRY_BANKS];
  logic [ENTRY_BITS-1:0] head_q;
  logic [ENTRY_BITS-1:0] head_d;
  logic [ENTRY_BITS-1:0] next_q;
  logic [ENTRY_BITS-1:0] next_d;
  logic next_valid_q;
  logic next_valid_d;
  logic [COUNT_BITS-1:0] count_q;
  logic [COUNT_BITS-1:0] count_d;
  logic [COUNT_BITS-1:0] count_after_pop;
  logic [ENTRY_BITS-1:0] head_after_pop;
  logic refill_pending_q;
  logic refill_return;
  logic refill_want;
  logic refill_issue;
  logic pop;
  logic push;
  logic link;
  logic [ENTRY_BITS-1:0] push_entry;
  logic [ENTRY_BITS-1:0] p3_target;
  logic [ENTRY_BITS-1:0] p3_next;
  logic dequeue_read;
  logic issue_forward;
  logic p1_forward_q;
  logic [ENTRY_BITS-1:0] p1_forward_next_q;

  // Free-list events
  assign pop = issue_op.valid && issue_op.kind == OP_ENQUEUE;
  assign push = p3_op.valid && ((p3_op.kind == OP_ENQUEUE && p3_charged) || (p3_op.kind == OP_DEQUEUE && p3_dequeued));
  assign link = p3_op.valid && p3_op.kind == OP_ENQUEUE && p3_linked;
  assign push_entry = p3_op.entry;
  assign count_after_pop = count_q - COUNT_BITS'(pop);
  assign head_after_pop = pop ? next_q : head_q;
  assign refill_return = refill_pending_q && !pop && !push;

  // New head, next and count
  always_comb begin
    count_d = count_after_pop + COUNT_BITS'(push);
    if (push) begin
      head_d = push_entry;
      next_d = head_after_pop;
      next_valid_d = count_after_pop != '0;
    end else begin
      head_d = head_after_pop;
      next_d = next_q;
      next_valid_d = next_valid_q && !pop;
      if (refill_return) begin
        next_d = read_data[head_q[ENTRY_BITS-1:ROW_BITS]].next;
        next_valid_d = 1'b1;
      end
    end
  end

  // Refill the head's next unless a dequeue reads that bank
  assign dequeue_read = issue_op.valid && issue_op.kind == OP_DEQUEUE;
  assign refill_want = count_d >= COUNT_BITS'(2) && !next_valid_d;
  assign refill_issue = refill_want
                     && !(dequeue_read && issue_op.entry[ENTRY_BITS-1:ROW_BITS] == head_d[ENTRY_BITS-1:ROW_BITS]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q <= '0;
      next_q <= ENTRY_BITS'(1);
      next_valid_q <= 1'b1;
      count_q <= COUNT_BITS'(ENTRIES);
      refill_pending_q <= 1'b0;
    end else begin
      head_q <= head_d;
      next_q <= next_d;
      next_valid_q <= next_valid_d;
      count_q <= count_d;
      refill_pending_q <= refill_issue;
    end
  end

  // Only a free entry is taken
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(pop && !free_valid));

  assign free_valid = count_q != '0 && (next_valid_q || count_q == COUNT_BITS'(1));
  assign free_entry = head_q;
  assign free_count = count_q;

  // Write-stage target: a link into the old tail, or a push
  assign p3_target = link ? p3_link_tail : push_entry;
  assign p3_next = link ? p3_op.entry : head_after_pop;

  // A link written in the cycle of the head's read or just after gives the next
  assign issue_forward = link && p3_link_tail == issue_op.entry;

  always_ff @(posedge clk) begin
    p1_forward_q <= issue_forward;
    p1_forward_next_q <= p3_op.entry;
  end

  always_comb begin
    head_descriptor = read_data[p1_op.entry[ENTRY_BITS-1:ROW_BITS]].descriptor;
    if (link && p3_link_tail == p1_op.entry) begin
      head_next = p3_op.entry;
    end else if (p1_forward_q) begin
      head_next = p1_forward_next_q;
    end else begin
      head_next = read_data[p1_op.entry[ENTRY_BITS-1:ROW_BITS]].next;
    end
  end

  // Register file banks
  for (genvar k = 0; k < ENTRY_BANKS; k++) begin : g_bank
    logic issue_write;
    logic stage_write;
    logic bank_read;
    logic [ROW_BITS-1:0] read_row;
    logic [ROW_BITS-1:0] write_row;
    entry_word_t write_word;
    logic [WORD_BITS-1:0] write_mask;

    assign issue_write = pop && issue_op.entry[ENTRY_BITS-1:ROW_BITS] == 2'(k);
    assign stage_write = (link || push) && p3_target[ENTRY_BITS-1:ROW_BITS] == 2'(k);
    assign entry_write_busy[k] = stage_write;

    always_comb begin
      write_word = '0;
      if (init_write) begin
        write_row = init_address;
        write_word.next = {2'(k), init_address} + ENTRY_BITS'(1);
        write_mask = '1;
      end else if (stage_write) begin
        write_row = p3_target[ROW_BITS-1:0];
        write_word.next = p3_next;
        write_mask = NEXT_MASK;
      end else begin
        write_row = issue_op.entry[ROW_BITS-1:0];
        write_word.descriptor = issue_descriptor;
        write_mask = '1;
      end
    end

    always_comb begin
      if (dequeue_read && issue_op.entry[ENTRY_BITS-1:ROW_BITS] == 2'(k)) begin
        bank_read = 1'b1;
        read_row = issue_op.entry[ROW_BITS-1:0];
      end else begin
        bank_read = refill_issue && head_d[ENTRY_BITS-1:ROW_BITS] == 2'(k);
        read_row = head_d[ROW_BITS-1:0];
      end
    end

    // Issue waits while the write stage writes this bank
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(issue_write && stage_write && !init_write));

    slc_desc_ram u_ram (
      .clk(clk),
      .read_enable(bank_read),
      .read_address(read_row),
      .read_data(read_data[k]),
      .write_enable(init_write || stage_write || issue_write),
      .write_address(write_row),
      .write_data(write_word),
      .write_mask(write_mask)
    );
  end

endmodule
