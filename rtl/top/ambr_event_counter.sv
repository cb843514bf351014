// Gated event counter

module ambr_event_counter #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             event_pulse,
  output logic [WIDTH-1:0] count
);

  logic             gated_clk;
  logic [WIDTH-1:0] count_q;

  // Gate the counter clock
  ambr_clock_gate u_gate (
    .clk         (clk),
    .enable      (event_pulse || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      count_q <= '0;
    end else begin
      count_q <= count_q + 1'b1;
    end
  end

  assign count = count_q;

endmodule
