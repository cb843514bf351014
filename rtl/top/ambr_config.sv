// Global registers and configuration master

module ambr_config #(
  parameter int SLICES = 8,
  parameter int PERIOD_WIDTH = 16,
  parameter int RESET_PERIOD = 900
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     request_toggle,
  input  logic                     request_write,
  input  logic [13:0]              request_address,
  input  logic [31:0]              request_wdata,
  input  logic                     request_full_strobe,
  output logic                     response_toggle,
  output logic [31:0]              response_rdata,
  output logic                     response_error,
  input  logic [SLICES-1:0]        init_done,
  input  logic [SLICES-1:0]        rate_zero,
  input  logic [31:0]              accepted_count,
  input  logic [31:0]              released_count,
  input  logic [31:0]              tick_count,
  output logic                     tick_enable,
  output logic [PERIOD_WIDTH-1:0]  tick_period,
  output logic [SLICES-1:0]        cfg_req_valid,
  output logic                     cfg_req_write,
  output logic [9:0]               cfg_req_addr,
  output logic [31:0]              cfg_req_wdata,
  input  logic [SLICES-1:0]        cfg_rsp_valid,
  input  logic [SLICES-1:0][31:0]  cfg_rsp_rdata
);

  localparam int COLUMNS = SLICES / 2;

  // Global word addresses
  localparam logic [9:0] CONTROL = 10'h000;
  localparam logic [9:0] TICK_PERIOD = 10'h001;
  localparam logic [9:0] STATUS = 10'h002;
  localparam logic [9:0] RATE_ZERO_CLEAR = 10'h003;
  localparam logic [9:0] ACCEPTED = 10'h004;
  localparam logic [9:0] RELEASED = 10'h005;
  localparam logic [9:0] TICKS = 10'h006;

  logic                          request_seen_q;
  logic                          new_request;
  logic [3:0]                    window;
  logic [9:0]                    word;
  logic                          global_access;
  logic                          slice_access;
  logic                          refused;
  logic                          global_write;
  logic [2:0]                    slice_index;
  logic [31:0]                   global_rdata;
  logic                          busy_q;
  logic [COLUMNS-1:0]            column_valid_q;
  logic [COLUMNS-1:0][31:0]      column_rdata_q;
  logic                          slice_answered;
  logic [31:0]                   slice_rdata;
  logic                          respond;
  logic                          register_gated_clk;
  logic                          request_gated_clk;
  logic                          response_gated_clk;
  logic                          tick_enable_q;
  logic [PERIOD_WIDTH-1:0]       tick_period_q;
  logic [SLICES-1:0]             rate_zero_q;
  logic [SLICES-1:0]             cfg_req_valid_q;
  logic                          cfg_req_write_q;
  logic [9:0]                    cfg_req_addr_q;
  logic [31:0]                   cfg_req_wdata_q;
  logic                          response_toggle_q;
  logic [31:0]                   response_rdata_q;
  logic                          response_error_q;

  // Decode a new request
  // Byte address bits [15:12] select the window: 0 global, 1 to 8 a slice, above 8 unmapped.
  assign new_request = (request_toggle != request_seen_q);
  assign window = request_address[13:10];
  assign word = request_address[9:0];
  assign refused = (window > 4'd8) || (request_write && !request_full_strobe);
  assign global_access = new_request && !refused && (window == 4'd0);
  assign slice_access = new_request && !refused && (window != 4'd0);
  assign global_write = global_access && request_write;
  assign slice_index = 3'(window - 4'd1);

  // Read a global register
  always_comb begin
    global_rdata = '0;
    case (word)
      CONTROL: global_rdata[0] = tick_enable_q;
      TICK_PERIOD: global_rdata[PERIOD_WIDTH-1:0] = tick_period_q;
      STATUS: global_rdata[2*SLICES-1:0] = {rate_zero_q, init_done};
      ACCEPTED: global_rdata = accepted_count;
      RELEASED: global_rdata = released_count;
      TICKS: global_rdata = tick_count;
      default: global_rdata = '0;
    endcase
  end

  // Write the global registers
  ambr_clock_gate u_register_gate (
    .clk         (clk),
    .enable      ((global_write && ((word == CONTROL) || (word == TICK_PERIOD))) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (register_gated_clk)
  );

  always_ff @(posedge register_gated_clk) begin
    if (!rst_n) begin
      tick_enable_q <= 1'b1;
      tick_period_q <= PERIOD_WIDTH'(RESET_PERIOD);
    end else if (word == CONTROL) begin
      tick_enable_q <= request_wdata[0];
    end else begin
      tick_period_q <= request_wdata[PERIOD_WIDTH-1:0];
    end
  end

  // Keep the rate-zero reports
  // A report in the cycle of a clear wins, so no report is lost.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rate_zero_q <= '0;
    end else if (global_write && (word == RATE_ZERO_CLEAR)) begin
      rate_zero_q <= (rate_zero_q & ~request_wdata[SLICES-1:0]) | rate_zero;
    end else begin
      rate_zero_q <= rate_zero_q | rate_zero;
    end
  end

  // Send a slice request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_seen_q <= 1'b0;
      cfg_req_valid_q <= '0;
    end else begin
      request_seen_q <= request_toggle;
      cfg_req_valid_q <= '0;
      if (slice_access) begin
        cfg_req_valid_q[slice_index] <= 1'b1;
      end
    end
  end

  ambr_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (slice_access),
    .test_enable (scan_en),
    .gated_clk   (request_gated_clk)
  );

  always_ff @(posedge request_gated_clk) begin
    cfg_req_write_q <= request_write;
    cfg_req_addr_q <= word;
    cfg_req_wdata_q <= request_wdata;
  end

  // Combine the slice answers
  // One register per column ORs its two slices, so every slice output meets one gate before a register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_valid_q <= '0;
    end else begin
      for (int c = 0; c < COLUMNS; c++) begin
        column_valid_q[c] <= cfg_rsp_valid[c] || cfg_rsp_valid[c + COLUMNS];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < COLUMNS; c++) begin
      column_rdata_q[c] <= cfg_rsp_rdata[c] | cfg_rsp_rdata[c + COLUMNS];
    end
  end

  always_comb begin
    slice_rdata = '0;
    for (int c = 0; c < COLUMNS; c++) begin
      slice_rdata = slice_rdata | column_rdata_q[c];
    end
  end

  assign slice_answered = busy_q && (column_valid_q != '0);

  // Wait for the slice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
    end else if (slice_access) begin
      busy_q <= 1'b1;
    end else if (slice_answered) begin
      busy_q <= 1'b0;
    end
  end

  // Answer the AXI slave
  // A global or refused access is answered in the cycle after it is seen, a slice access when its slice answers.
  assign respond = (new_request && !slice_access) || slice_answered;

  ambr_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (respond || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (response_gated_clk)
  );

  always_ff @(posedge response_gated_clk) begin
    if (!rst_n) begin
      response_rdata_q <= '0;
      response_error_q <= 1'b0;
    end else if (slice_answered) begin
      response_rdata_q <= slice_rdata;
      response_error_q <= 1'b0;
    end else begin
      response_rdata_q <= (global_access && !request_write) ? global_rdata : '0;
      response_error_q <= refused;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_toggle_q <= 1'b0;
    end else if (respond) begin
      response_toggle_q <= !response_toggle_q;
    end
  end

  assign tick_enable = tick_enable_q;
  assign tick_period = tick_period_q;
  assign cfg_req_valid = cfg_req_valid_q;
  assign cfg_req_write = cfg_req_write_q;
  assign cfg_req_addr = cfg_req_addr_q;
  assign cfg_req_wdata = cfg_req_wdata_q;
  assign response_toggle = response_toggle_q;
  assign response_rdata = response_rdata_q;
  assign response_error = response_error_q;

endmodule
