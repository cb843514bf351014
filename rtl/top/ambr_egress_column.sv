// Egress column merge

module ambr_egress_column #(
  parameter int WIDTH = 46,
  parameter int SLICE_DEPTH = 4,
  parameter int EAST_CREDITS = 3
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [1:0]            slice_valid,
  input  logic [1:0][WIDTH-1:0] slice_data,
  output logic [1:0]            slice_credit,
  input  logic                  east_credit,
  output logic                  column_valid,
  output logic [WIDTH-1:0]      column_data,
  output logic [1:0]            column_backlog
);

  localparam int OWED_WIDTH = $clog2(SLICE_DEPTH + 1);
  localparam int EAST_WIDTH = $clog2(EAST_CREDITS + 1);

  logic [1:0]                 buffer_empty;
  logic [1:0][WIDTH-1:0]      buffer_head;
  logic [1:0]                 buffer_push;
  logic [1:0]                 buffer_pop;
  logic [1:0]                 holds;
  logic                       can_send;
  logic                       pick;
  logic [1:0]                 take;
  logic                       priority_q;
  logic [EAST_WIDTH-1:0]      east_q;
  logic [1:0][OWED_WIDTH-1:0] owed_q;
  logic [1:0]                 credit_pulse;
  logic [1:0]                 slice_credit_q;
  logic                       column_valid_q;
  logic [WIDTH-1:0]           column_data_q;
  logic [1:0]                 column_backlog_q;

  // Buffer each slice
  for (genvar k = 0; k < 2; k++) begin : gen_buffer
    ambr_fifo #(
      .WIDTH (WIDTH),
      .DEPTH (SLICE_DEPTH)
    ) u_buffer (
      .clk       (clk),
      .rst_n     (rst_n),
      .push      (buffer_push[k]),
      .push_data (slice_data[k]),
      .pop       (buffer_pop[k]),
      .empty     (buffer_empty[k]),
      .head      (buffer_head[k])
    );
  end

  // Pick a slice round-robin
  // A descriptor that meets an empty buffer is taken straight from the slice port.
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      holds[k] = !buffer_empty[k] || slice_valid[k];
    end

    can_send = (east_q != '0);
    pick = holds[priority_q] ? priority_q : !priority_q;
    take = '0;
    take[pick] = can_send && holds[pick];
  end

  assign buffer_push = slice_valid;
  assign buffer_pop = take;

  // Register the merge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_q <= 1'b0;
      column_valid_q <= 1'b0;
      column_backlog_q <= '0;
    end else begin
      if (take != '0) begin
        priority_q <= !pick;
      end
      column_valid_q <= (take != '0);
      column_backlog_q <= {1'b0, holds[0]} + {1'b0, holds[1]};
    end
  end

  // Load the data
  // The data is read only with column_valid, and the missing enable keeps the slice port's path one multiplexer shorter.
  always_ff @(posedge clk) begin
    column_data_q <= buffer_head[pick];
  end

  // Count the east credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      east_q <= EAST_WIDTH'(EAST_CREDITS);
    end else if (east_credit && (take == '0)) begin
      east_q <= east_q + 1'b1;
    end else if ((take != '0) && !east_credit) begin
      east_q <= east_q - 1'b1;
    end
  end

  // Return the slice credits
  // The slice leaves reset with the top, so the first credits go out in the first cycle after reset.
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      credit_pulse[k] = take[k] || (owed_q[k] != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed_q <= {2{OWED_WIDTH'(SLICE_DEPTH)}};
      slice_credit_q <= '0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        if (credit_pulse[k] && !take[k]) begin
          owed_q[k] <= owed_q[k] - 1'b1;
        end
      end
      slice_credit_q <= credit_pulse;
    end
  end

  assign slice_credit = slice_credit_q;
  assign column_valid = column_valid_q;
  assign column_data = column_data_q;
  assign column_backlog = column_backlog_q;

  // Check the east credits
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                   !(east_credit && (take == '0) && (east_q == EAST_WIDTH'(EAST_CREDITS))));

endmodule
