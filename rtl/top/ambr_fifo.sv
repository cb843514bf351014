// Register FIFO with the head in front

module ambr_fifo #(
  parameter int WIDTH = 46,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             empty,
  output logic [WIDTH-1:0] head
);

  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  logic [DEPTH-1:0][WIDTH-1:0] entry_q;
  logic [COUNT_WIDTH-1:0]      count_q;
  logic [COUNT_WIDTH-1:0]      count_d;
  logic [COUNT_WIDTH-1:0]      write_index;

  // Count the entries
  always_comb begin
    count_d = count_q;
    if (push && !pop) begin
      count_d = count_q + 1'b1;
    end else if (pop && !push) begin
      count_d = count_q - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= '0;
    end else begin
      count_q <= count_d;
    end
  end

  // Shift on pop and write behind the last entry
  assign write_index = pop ? count_q - 1'b1 : count_q;

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push && (write_index == COUNT_WIDTH'(i))) begin
        entry_q[i] <= push_data;
      end else if (pop && (i < DEPTH - 1)) begin
        entry_q[i] <= entry_q[(i + 1) % DEPTH];
      end
    end
  end

  assign empty = (count_q == '0);
  assign head = entry_q[0];

  // Check the credit scheme
  assert property (@(posedge clk) disable iff (!rst_n) !(pop && (count_q == '0)));
  assert property (@(posedge clk) disable iff (!rst_n) !(push && !pop && (count_q == COUNT_WIDTH'(DEPTH))));

endmodule
