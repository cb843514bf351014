// Two-entry skid buffer

module ambr_skid #(
  parameter int WIDTH = 46
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             enable,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic [1:0]       count_q;
  logic [1:0]       count_d;
  logic             ready_q;
  logic             valid_q;
  logic [WIDTH-1:0] first_q;
  logic [WIDTH-1:0] second_q;
  logic             push;
  logic             pop;

  assign push = in_valid && ready_q;
  assign pop = valid_q && out_ready;

  // Count the entries
  always_comb begin
    count_d = count_q;
    if (push && !pop) begin
      count_d = count_q + 2'd1;
    end else if (pop && !push) begin
      count_d = count_q - 2'd1;
    end
  end

  // Register ready and valid
  // Ready looks only at the next count, so the input never waits on out_ready. A low enable closes both sides.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= '0;
      ready_q <= 1'b0;
      valid_q <= 1'b0;
    end else begin
      count_q <= count_d;
      ready_q <= enable && (count_d != 2'd2);
      valid_q <= enable && (count_d != 2'd0);
    end
  end

  // Move the entries
  // An entry that the count does not cover is never read, so the entries load without looking at in_valid.
  // Both possible next heads are prepared from registers and in_data, and out_ready only steers the last multiplexer.
  always_ff @(posedge clk) begin
    if (pop) begin
      first_q <= (count_q == 2'd2) ? second_q : in_data;
    end else if (count_q == 2'd0) begin
      first_q <= in_data;
    end

    if (count_q != 2'd2) begin
      second_q <= in_data;
    end
  end

  assign in_ready = ready_q;
  assign out_valid = valid_q;
  assign out_data = first_q;

endmodule
