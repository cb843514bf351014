// Descriptor egress

module ambr_egress #(
  parameter int WIDTH = 46,
  parameter int SLICES = 8,
  parameter int SLICE_DEPTH = 4,
  parameter int EAST_DEPTH = 3
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         port_enable,
  input  logic [SLICES-1:0]            slice_valid,
  input  logic [SLICES-1:0][WIDTH-1:0] slice_data,
  output logic [SLICES-1:0]            slice_credit,
  output logic                         out_valid,
  input  logic                         out_ready,
  output logic [WIDTH-1:0]             out_data,
  output logic                         release_pulse
);

  localparam int COLUMNS = SLICES / 2;
  localparam int COLUMN_BITS = $clog2(COLUMNS);

  logic [COLUMNS-1:0]                  column_valid;
  logic [COLUMNS-1:0][WIDTH-1:0]       column_data;
  logic [COLUMNS-1:0][1:0]             column_backlog;
  logic [COLUMNS-1:0]                  column_credit_q;
  logic [COLUMNS-1:0]                  east_empty;
  logic [COLUMNS-1:0][WIDTH-1:0]       east_head;
  logic [COLUMNS-1:0]                  east_push;
  logic [COLUMNS-1:0]                  east_pop;
  logic [COLUMNS-1:0]                  available;
  logic                                found;
  logic [COLUMN_BITS-1:0]              chosen;
  logic [COLUMN_BITS-1:0]              candidate;
  logic                                skid_ready;
  logic                                grant;
  logic [COLUMNS-1:0]                  granted;
  logic [WIDTH-1:0]                    grant_data;
  logic [COLUMN_BITS-1:0]              pointer_q;
  logic                                second_slot_q;
  logic                                release_q;

  // Merge each column in the spine
  // Column c holds slice c of the north row and slice c + COLUMNS of the south row.
  for (genvar c = 0; c < COLUMNS; c++) begin : gen_column
    ambr_egress_column #(
      .WIDTH        (WIDTH),
      .SLICE_DEPTH  (SLICE_DEPTH),
      .EAST_CREDITS (EAST_DEPTH)
    ) u_column (
      .clk            (clk),
      .rst_n          (rst_n),
      .slice_valid    ({slice_valid[c + COLUMNS], slice_valid[c]}),
      .slice_data     ({slice_data[c + COLUMNS], slice_data[c]}),
      .slice_credit   ({slice_credit[c + COLUMNS], slice_credit[c]}),
      .east_credit    (column_credit_q[c]),
      .column_valid   (column_valid[c]),
      .column_data    (column_data[c]),
      .column_backlog (column_backlog[c])
    );

    ambr_fifo #(
      .WIDTH (WIDTH),
      .DEPTH (EAST_DEPTH)
    ) u_east (
      .clk       (clk),
      .rst_n     (rst_n),
      .push      (east_push[c]),
      .push_data (column_data[c]),
      .pop       (east_pop[c]),
      .empty     (east_empty[c]),
      .head      (east_head[c])
    );
  end

  // Find the next column
  always_comb begin
    available = ~east_empty | column_valid;
    found = 1'b0;
    chosen = pointer_q;
    for (int offset = 0; offset < COLUMNS; offset++) begin
      candidate = pointer_q + COLUMN_BITS'(offset);
      if (!found && available[candidate]) begin
        found = 1'b1;
        chosen = candidate;
      end
    end

    grant = found && skid_ready;
    granted = '0;
    granted[chosen] = grant;
    grant_data = east_head[chosen];
  end

  // Buffer every arrival
  // A descriptor granted in the cycle it arrives at an empty buffer passes to the skid at once.
  assign east_push = column_valid;
  assign east_pop = granted;

  // Weight the round-robin
  // A column that reported two slices with data keeps the pointer for a second slot.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer_q <= '0;
      second_slot_q <= 1'b0;
      column_credit_q <= '0;
    end else begin
      if (grant) begin
        if ((column_backlog[chosen] == 2'd2) && !((chosen == pointer_q) && second_slot_q)) begin
          pointer_q <= chosen;
          second_slot_q <= 1'b1;
        end else begin
          pointer_q <= chosen + 1'b1;
          second_slot_q <= 1'b0;
        end
      end
      column_credit_q <= granted;
    end
  end

  // Hold two descriptors
  ambr_skid #(
    .WIDTH (WIDTH)
  ) u_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (port_enable),
    .in_valid  (found),
    .in_ready  (skid_ready),
    .in_data   (grant_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data)
  );

  // Count the releases
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_q <= 1'b0;
    end else begin
      release_q <= out_valid && out_ready;
    end
  end

  assign release_pulse = release_q;

endmodule
