// Egress FIFO and egress credits

module slc_egress
  import ambr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic release_valid,
  input  descriptor_t release_descriptor,
  input  logic out_credit,
  output logic out_valid,
  output descriptor_t out_data,
  output logic [2:0] fifo_count
);

  // FIFO depth, and the top's egress buffer that the credits stand for
  localparam int DEPTH = 4;
  localparam int POINTER_BITS = 2;

  logic out_credit_q;
  logic [2:0] credits_q;
  descriptor_t fifo_q [DEPTH];
  logic [POINTER_BITS-1:0] read_pointer_q;
  logic [POINTER_BITS-1:0] write_pointer_q;
  logic [2:0] count_q;
  logic out_valid_q;
  descriptor_t out_data_q;
  logic send;
  logic push;
  logic pop;

  assign send = credits_q != '0 && (count_q != '0 || release_valid);
  assign pop = send && count_q != '0;
  assign push = release_valid && !(send && count_q == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_q <= '0;
      read_pointer_q <= '0;
      write_pointer_q <= '0;
      count_q <= '0;
      out_valid_q <= 1'b0;
    end else begin
      credits_q <= credits_q + 3'(out_credit_q) - 3'(send);
      if (push) begin
        write_pointer_q <= write_pointer_q + POINTER_BITS'(1);
      end
      if (pop) begin
        read_pointer_q <= read_pointer_q + POINTER_BITS'(1);
      end
      count_q <= count_q + 3'(push) - 3'(pop);
      out_valid_q <= send;
    end
  end

  // The credit port's register has no reset, so a pulse in the first cycle after reset counts
  always_ff @(posedge clk) begin
    out_credit_q <= out_credit;
  end

  // Output register takes the oldest descriptor
  always_ff @(posedge clk) begin
    if (push) begin
      fifo_q[write_pointer_q] <= release_descriptor;
    end
    if (send) begin
      out_data_q <= (count_q != '0) ? fifo_q[read_pointer_q] : release_descriptor;
    end
  end

  assign out_valid = out_valid_q;
  assign out_data = out_data_q;
  assign fifo_count = count_q;

  // Issue leaves room for every release in flight
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(push && !pop && count_q == 3'(DEPTH)));

endmodule
