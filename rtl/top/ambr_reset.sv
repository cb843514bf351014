// Reset stretch and pipe

module ambr_reset #(
  parameter int STRETCH_CYCLES = 16,
  parameter int SLICES = 8
) (
  input  logic              clk,
  input  logic              rst_n,
  output logic              core_rst_n,
  output logic [SLICES-1:0] slice_rst_n,
  output logic              port_enable
);

  localparam int STRETCH_WIDTH = $clog2(STRETCH_CYCLES + 1);
  localparam logic [STRETCH_WIDTH-1:0] STRETCH_LOAD = STRETCH_WIDTH'(STRETCH_CYCLES);

  logic                     sample_n_q;
  logic [STRETCH_WIDTH-1:0] stretch_q;
  logic [STRETCH_WIDTH-1:0] stretch_d;
  logic                     stretch_active;
  logic                     pipe_n_q;
  logic                     core_n_q;
  logic [SLICES-1:0]        slice_n_q;

  // Sample the reset port
  always_ff @(posedge clk) begin
    sample_n_q <= rst_n;
  end

  // Restart the stretch
  always_comb begin
    if (!sample_n_q) begin
      stretch_d = STRETCH_LOAD;
    end else if (stretch_q != '0) begin
      stretch_d = stretch_q - 1'b1;
    end else begin
      stretch_d = stretch_q;
    end
  end

  assign stretch_active = !sample_n_q || (stretch_q != '0);

  // Pipe the stretched reset
  // The top's logic and every slice take the same stage, so they leave reset together.
  always_ff @(posedge clk) begin
    stretch_q <= stretch_d;
    pipe_n_q <= !stretch_active;
    core_n_q <= pipe_n_q;
    slice_n_q <= {SLICES{pipe_n_q}};
  end

  // Close the ports at once
  // The pipe reaches the logic 3 cycles after the port, so the port registers and the AXI slave take rst_n directly.
  assign port_enable = rst_n && !stretch_active && pipe_n_q && core_n_q;

  assign core_rst_n = core_n_q;
  assign slice_rst_n = slice_n_q;

endmodule
