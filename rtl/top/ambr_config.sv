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
  localparam int INDEX_WIDTH = $clog2(SLICES);
  localparam logic [INDEX_WIDTH-1:0] LAST_SLICE = INDEX_WIDTH'(SLICES - 1);

  // Global word addresses
  localparam logic [9:0] CONTROL = 10'h000;
  localparam logic [9:0] TICK_PERIOD = 10'h001;
  localparam logic [9:0] STATUS = 10'h002;
  localparam logic [9:0] RATE_ZERO_CLEAR = 10'h003;
  localparam logic [9:0] ACCEPTED = 10'h004;
  localparam logic [9:0] RELEASED = 10'h005;
  localparam logic [9:0] TICKS = 10'h006;

  // Slice status word
  localparam logic [9:0] SLICE_STATUS = 10'h108;
  localparam int RATE_ZERO_BIT = 16;

  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    POLL,
    CLEAR
  } state_t;

  state_t                    state_q;
  logic                      request_seen_q;
  logic                      new_request;
  logic [3:0]                window;
  logic [9:0]                word;
  logic                      refused;
  logic                      global_access;
  logic                      clear_access;
  logic                      immediate;
  logic                      take_access;
  logic                      take_clear;
  logic                      take;
  logic                      issue_access;
  logic                      issue_clear;
  logic                      issue_poll;
  logic                      issue;
  logic [INDEX_WIDTH-1:0]    access_index;
  logic [INDEX_WIDTH-1:0]    clear_index;
  logic [SLICES-1:0]         clear_left;
  logic [INDEX_WIDTH-1:0]    issue_index;
  logic [31:0]               global_rdata;
  logic [COLUMNS-1:0]        column_valid_q;
  logic [COLUMNS-1:0][31:0]  column_rdata_q;
  logic                      answered;
  logic [31:0]               slice_rdata;
  logic                      clear_done;
  logic                      respond;
  logic                      register_gated_clk;
  logic                      request_gated_clk;
  logic                      response_gated_clk;
  logic                      tick_enable_q;
  logic [PERIOD_WIDTH-1:0]   tick_period_q;
  logic [SLICES-1:0]         rate_zero_q;
  logic [SLICES-1:0]         clear_pending_q;
  logic [INDEX_WIDTH-1:0]    poll_index_q;
  logic [SLICES-1:0]         cfg_req_valid_q;
  logic                      cfg_req_write_q;
  logic [9:0]                cfg_req_addr_q;
  logic [31:0]               cfg_req_wdata_q;
  logic                      response_toggle_q;
  logic [31:0]               response_rdata_q;
  logic                      response_error_q;

  // Decode a new request
  // Byte address bits [15:12] give the window, 0 for the global registers and 1 to 8 for the slices.
  assign new_request = (request_toggle != request_seen_q);
  assign window = request_address[13:10];
  assign word = request_address[9:0];
  assign refused = (window > 4'd8) || (request_write && !request_full_strobe);
  assign global_access = !refused && (window == 4'd0);
  assign clear_access = global_access && request_write && (word == RATE_ZERO_CLEAR);
  assign access_index = INDEX_WIDTH'(window - 4'd1);

  // Take a request
  // Global registers answer at once, even while a status read is out. Slice accesses and clears wait for the slice bus.
  assign immediate = new_request && (refused || (global_access && !clear_access));
  assign take_access = new_request && !refused && (window != 4'd0) && (state_q == IDLE);
  assign take_clear = new_request && clear_access && (state_q == IDLE);
  assign take = immediate || take_access || take_clear;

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
    .enable      ((immediate && global_access && request_write && ((word == CONTROL) || (word == TICK_PERIOD))) || !rst_n),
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

  // Find the next slice to clear
  always_comb begin
    clear_index = '0;
    for (int n = SLICES - 1; n >= 0; n--) begin
      if (clear_pending_q[n]) begin
        clear_index = INDEX_WIDTH'(n);
      end
    end
  end

  // Share the slice bus
  // The slices report a rate-zero hold only in SLICE_STATUS, so the master reads it in turn whenever the bus is free.
  // An AXI access goes first, and a clear writes one named slice at a time.
  assign issue_access = take_access;
  assign issue_clear = (state_q == IDLE) && (clear_pending_q != '0);
  assign issue_poll = (state_q == IDLE) && (clear_pending_q == '0) && !take_access && !take_clear;
  assign issue = issue_access || issue_clear || issue_poll;

  always_comb begin
    if (issue_access) begin
      issue_index = access_index;
    end else if (issue_clear) begin
      issue_index = clear_index;
    end else begin
      issue_index = poll_index_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_seen_q <= 1'b0;
      cfg_req_valid_q <= '0;
    end else begin
      if (take) begin
        request_seen_q <= request_toggle;
      end
      cfg_req_valid_q <= '0;
      if (issue) begin
        cfg_req_valid_q[issue_index] <= 1'b1;
      end
    end
  end

  ambr_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (issue || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (request_gated_clk)
  );

  always_ff @(posedge request_gated_clk) begin
    if (!rst_n) begin
      cfg_req_write_q <= 1'b0;
      cfg_req_addr_q <= '0;
    end else if (issue_access) begin
      cfg_req_write_q <= request_write;
      cfg_req_addr_q <= word;
    end else begin
      cfg_req_write_q <= issue_clear;
      cfg_req_addr_q <= SLICE_STATUS;
    end
  end

  always_ff @(posedge request_gated_clk) begin
    if (issue_access) begin
      cfg_req_wdata_q <= request_wdata;
    end else begin
      cfg_req_wdata_q <= 32'(issue_clear) << RATE_ZERO_BIT;
    end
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

  assign answered = (state_q != IDLE) && (column_valid_q != '0);

  // Follow the slice bus
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
    end else if (issue_access) begin
      state_q <= ACCESS;
    end else if (issue_clear) begin
      state_q <= CLEAR;
    end else if (issue_poll) begin
      state_q <= POLL;
    end else if (answered) begin
      state_q <= IDLE;
    end
  end

  // Mirror the rate-zero bits
  always_comb begin
    clear_left = clear_pending_q;
    clear_left[clear_index] = 1'b0;
  end

  assign clear_done = answered && (state_q == CLEAR) && (clear_left == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rate_zero_q <= '0;
      clear_pending_q <= '0;
      poll_index_q <= '0;
    end else begin
      if (take_clear) begin
        clear_pending_q <= request_wdata[SLICES-1:0];
      end else if (answered && (state_q == CLEAR)) begin
        clear_pending_q <= clear_left;
      end

      if (answered && (state_q == CLEAR)) begin
        rate_zero_q[clear_index] <= 1'b0;
      end else if (answered && (state_q == POLL)) begin
        rate_zero_q[poll_index_q] <= slice_rdata[RATE_ZERO_BIT];
        poll_index_q <= (poll_index_q == LAST_SLICE) ? '0 : poll_index_q + 1'b1;
      end
    end
  end

  // Answer the AXI slave
  assign respond = immediate
                || (take_clear && (request_wdata[SLICES-1:0] == '0))
                || (answered && (state_q == ACCESS))
                || clear_done;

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
    end else if (answered && (state_q == ACCESS)) begin
      response_rdata_q <= slice_rdata;
      response_error_q <= 1'b0;
    end else begin
      response_rdata_q <= (immediate && global_access && !request_write) ? global_rdata : '0;
      response_error_q <= immediate && refused;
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
