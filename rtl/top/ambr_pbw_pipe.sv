// Packet-buffer write bus stages

module ambr_pbw_pipe #(
  parameter int WIDTH = 576
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] pb_in,
  output logic [WIDTH-1:0] pb_out
);

  logic [WIDTH-1:0] first_q;
  logic [WIDTH-1:0] second_q;

  // Delay the bus by two cycles
  // The stages have no reset and no clock gate, so the bus runs through a reset of the block.
  always_ff @(posedge clk) begin
    first_q <= pb_in;
    second_q <= first_q;
  end

  assign pb_out = second_q;

endmodule
