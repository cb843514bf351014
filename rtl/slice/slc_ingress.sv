// Input FIFO and ingress credits

module slc_ingress
  import ambr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic init_active,
  input  logic in_valid,
  input  descriptor_t in_data,
  output logic in_credit,
  output logic head_valid,
  output descriptor_t head_descriptor,
  input  logic head_taken
);

  // Depth of the FIFO, and the top's credits for it
  localparam int DEPTH = 8;
  localparam int POINTER_BITS = 3;

  logic input_valid_q;
  descriptor_t input_data_q;
  descriptor_t fifo_q [DEPTH];
  logic [POINTER_BITS-1:0] read_pointer_q;
  logic [POINTER_BITS-1:0] write_pointer_q;
  logic [POINTER_BITS:0] count_q;
  logic [POINTER_BITS:0] owed_q;
  logic in_credit_q;
  logic fifo_empty;
  logic push;
  logic pop;
  logic credit_pulse;

  // Input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid_q <= 1'b0;
    end else begin
      input_valid_q <= in_valid;
    end
    input_data_q <= in_data;
  end

  // The FIFO's head is older than the input register
  assign fifo_empty = count_q == '0;
  assign head_valid = !fifo_empty || input_valid_q;
  assign head_descriptor = fifo_empty ? input_data_q : fifo_q[read_pointer_q];
  assign pop = head_taken && !fifo_empty;
  assign push = input_valid_q && !(head_taken && fifo_empty);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer_q <= '0;
      write_pointer_q <= '0;
      count_q <= '0;
    end else begin
      if (push) begin
        write_pointer_q <= write_pointer_q + POINTER_BITS'(1);
      end
      if (pop) begin
        read_pointer_q <= read_pointer_q + POINTER_BITS'(1);
      end
      count_q <= count_q + (POINTER_BITS+1)'(push) - (POINTER_BITS+1)'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      fifo_q[write_pointer_q] <= input_data_q;
    end
  end

  // Credits: 8 after init, then one per descriptor that leaves
  assign credit_pulse = !init_active && owed_q != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed_q <= (POINTER_BITS+1)'(DEPTH);
      in_credit_q <= 1'b0;
    end else begin
      owed_q <= owed_q + (POINTER_BITS+1)'(head_taken) - (POINTER_BITS+1)'(credit_pulse);
      in_credit_q <= credit_pulse;
    end
  end

  assign in_credit = in_credit_q;

  // The top never sends without a credit
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(push && !pop && count_q == (POINTER_BITS+1)'(DEPTH)));

endmodule
