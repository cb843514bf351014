// Descriptor ingress

module ambr_ingress #(
  parameter int WIDTH = 46,
  parameter int SLICES = 8,
  parameter int CREDITS = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    port_enable,
  input  logic                    in_valid,
  output logic                    in_ready,
  input  logic [WIDTH-1:0]        in_data,
  input  logic [SLICES-1:0]       slice_credit,
  output logic [SLICES-1:0]       slice_valid,
  output logic [WIDTH-1:0]        slice_data,
  output logic [SLICES-1:0]       init_done,
  output logic                    accept_pulse
);

  localparam int CREDIT_WIDTH = $clog2(CREDITS + 1);

  logic [2:0]                          in_slice;
  logic                                head_valid;
  logic [WIDTH-1:0]                    head;
  logic [2:0]                          head_slice;
  logic                                send;
  logic [SLICES-1:0]                   send_slice;
  logic [SLICES-1:0][CREDIT_WIDTH-1:0] credit_q;
  logic [SLICES-1:0][CREDIT_WIDTH-1:0] credit_d;
  logic [SLICES-1:0]                   has_credit_q;
  logic [SLICES-1:0]                   init_done_q;
  logic [SLICES-1:0]                   slice_valid_q;
  logic [WIDTH-1:0]                    slice_data_q;
  logic                                accept_q;

  // Hash the context to a slice
  // The hash is taken on the way in and kept beside the descriptor, so the head's slice is a register.
  assign in_slice = in_data[38:36] ^ in_data[41:39] ^ in_data[44:42];

  // Hold two descriptors
  // Ingress opens only once every slice has returned its first credit, at the end of its init.
  ambr_skid #(
    .WIDTH (WIDTH + 3)
  ) u_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (port_enable && (&init_done_q)),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   ({in_slice, in_data}),
    .out_valid (head_valid),
    .out_ready (has_credit_q[head_slice]),
    .out_data  ({head_slice, head})
  );

  // Send the head
  always_comb begin
    send = head_valid && has_credit_q[head_slice];
    send_slice = '0;
    send_slice[head_slice] = send;
  end

  // Count the credits of each slice
  always_comb begin
    for (int n = 0; n < SLICES; n++) begin
      credit_d[n] = credit_q[n];
      if (slice_credit[n] && !send_slice[n]) begin
        credit_d[n] = credit_q[n] + 1'b1;
      end else if (send_slice[n] && !slice_credit[n]) begin
        credit_d[n] = credit_q[n] - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= '0;
      has_credit_q <= '0;
      init_done_q <= '0;
    end else begin
      credit_q <= credit_d;
      for (int n = 0; n < SLICES; n++) begin
        has_credit_q[n] <= (credit_d[n] != '0);
      end
      init_done_q <= init_done_q | slice_credit;
    end
  end

  // Register the distribution bus
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_valid_q <= '0;
      accept_q <= 1'b0;
    end else begin
      slice_valid_q <= send_slice;
      accept_q <= in_valid && in_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      slice_data_q <= head;
    end
  end

  assign slice_valid = slice_valid_q;
  assign slice_data = slice_data_q;
  assign init_done = init_done_q;
  assign accept_pulse = accept_q;

  // Check the credit counters
  for (genvar n = 0; n < SLICES; n++) begin : gen_check
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                     !(slice_credit[n] && !send_slice[n] && (credit_q[n] == CREDIT_WIDTH'(CREDITS))));
  end

endmodule
