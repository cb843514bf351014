// Time base

module ambr_tick #(
  parameter int SLICES = 8,
  parameter int PERIOD_WIDTH = 16,
  parameter int MINIMUM_PERIOD = 16,
  parameter int RESET_PERIOD = 900
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    tick_enable,
  input  logic [PERIOD_WIDTH-1:0] tick_period,
  output logic [SLICES-1:0]       slice_tick,
  output logic [31:0]             tick_count
);

  localparam logic [PERIOD_WIDTH-1:0] MINIMUM = PERIOD_WIDTH'(MINIMUM_PERIOD);
  localparam logic [PERIOD_WIDTH-1:0] RESET_LOAD = PERIOD_WIDTH'(RESET_PERIOD - 1);

  logic [PERIOD_WIDTH-1:0] count_q;
  logic [PERIOD_WIDTH-1:0] period;
  logic                    count_zero;
  logic                    tick_q;
  logic [SLICES-1:0]       slice_tick_q;

  // Clamp the period
  assign period = (tick_period < MINIMUM) ? MINIMUM : tick_period;
  assign count_zero = (count_q == '0);

  // Count down and reload
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= RESET_LOAD;
      tick_q <= 1'b0;
    end else begin
      if (!tick_enable || count_zero) begin
        count_q <= period - 1'b1;
      end else begin
        count_q <= count_q - 1'b1;
      end
      tick_q <= tick_enable && count_zero;
    end
  end

  // Send the tick to every slice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_tick_q <= '0;
    end else begin
      slice_tick_q <= {SLICES{tick_q}};
    end
  end

  assign slice_tick = slice_tick_q;

  // Count the ticks
  ambr_event_counter #(
    .WIDTH (32)
  ) u_ticks (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .event_pulse (tick_q),
    .count       (tick_count)
  );

endmodule
