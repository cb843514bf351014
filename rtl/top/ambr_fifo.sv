// Register FIFO with bypass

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
  localparam int POINTER_WIDTH = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam logic [POINTER_WIDTH-1:0] LAST = POINTER_WIDTH'(DEPTH - 1);

  logic [DEPTH-1:0][WIDTH-1:0] entry_q;
  logic [COUNT_WIDTH-1:0]      count_q;
  logic [COUNT_WIDTH-1:0]      count_d;
  logic [POINTER_WIDTH-1:0]    write_q;
  logic [POINTER_WIDTH-1:0]    read_q;

  // Count the entries
  always_comb begin
    count_d = count_q;
    if (push && !pop) begin
      count_d = count_q + 1'b1;
    end else if (pop && !push) begin
      count_d = count_q - 1'b1;
    end
  end

  // Step the pointers
  // Writes and pointer steps depend on push and pop alone, so a late pop never fans out to the entries.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= '0;
      write_q <= '0;
      read_q <= '0;
    end else begin
      count_q <= count_d;
      if (push) begin
        write_q <= (write_q == LAST) ? '0 : write_q + 1'b1;
      end
      if (pop) begin
        read_q <= (read_q == LAST) ? '0 : read_q + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry_q[write_q] <= push_data;
    end
  end

  // Pass the pushed entry when empty
  assign empty = (count_q == '0);
  assign head = empty ? push_data : entry_q[read_q];

  // Check the credit scheme
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(pop && (count_q == '0) && !push));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(push && !pop && (count_q == COUNT_WIDTH'(DEPTH))));

endmodule
