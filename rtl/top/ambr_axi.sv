// AXI4-Lite slave

module ambr_axi (
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        scan_en,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [15:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        request_toggle,
  output logic        request_write,
  output logic [13:0] request_address,
  output logic [31:0] request_wdata,
  output logic        request_full_strobe,
  input  logic        response_toggle,
  input  logic [31:0] response_rdata,
  input  logic        response_error
);

  typedef enum logic [2:0] {
    IDLE,
    WRITE_ACCEPT,
    READ_ACCEPT,
    WAIT,
    WRITE_RESPONSE,
    READ_RESPONSE
  } state_t;

  state_t      state_q;
  state_t      state_d;
  logic        accept;
  logic        response_arrived;
  logic        request_gated_clk;
  logic        response_gated_clk;
  logic        request_toggle_q;
  logic        request_write_q;
  logic [13:0] request_address_q;
  logic [31:0] request_wdata_q;
  logic        request_full_strobe_q;
  logic        response_seen_q;
  logic [31:0] rdata_q;
  logic        error_q;
  logic        byte_offset_unused;

  assign accept = (state_q == WRITE_ACCEPT) || (state_q == READ_ACCEPT);
  assign response_arrived = (state_q == WAIT) && (response_toggle != response_seen_q);

  // Step the transaction
  // A write needs its address and data together, and wins over a read in the same cycle.
  always_comb begin
    state_d = state_q;
    unique case (state_q)
      IDLE: begin
        if (s_axi_awvalid && s_axi_wvalid) begin
          state_d = WRITE_ACCEPT;
        end else if (s_axi_arvalid) begin
          state_d = READ_ACCEPT;
        end
      end
      WRITE_ACCEPT,
      READ_ACCEPT: begin
        state_d = WAIT;
      end
      WAIT: begin
        if (response_arrived) begin
          state_d = request_write_q ? WRITE_RESPONSE : READ_RESPONSE;
        end
      end
      WRITE_RESPONSE: begin
        if (s_axi_bready) begin
          state_d = IDLE;
        end
      end
      READ_RESPONSE: begin
        if (s_axi_rready) begin
          state_d = IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      state_q <= IDLE;
      request_toggle_q <= 1'b0;
      response_seen_q <= 1'b0;
    end else begin
      state_q <= state_d;
      if (accept) begin
        request_toggle_q <= !request_toggle_q;
      end
      if (response_arrived) begin
        response_seen_q <= response_toggle;
      end
    end
  end

  // Store the request
  // The toggle and the fields change on one edge and hold until the response, so the core domain sees them together.
  ambr_clock_gate u_request_gate (
    .clk         (axi_clk),
    .enable      (accept || !axi_rst_n),
    .test_enable (scan_en),
    .gated_clk   (request_gated_clk)
  );

  always_ff @(posedge request_gated_clk) begin
    if (!axi_rst_n) begin
      request_write_q <= 1'b0;
      request_address_q <= '0;
      request_full_strobe_q <= 1'b0;
    end else begin
      request_write_q <= (state_q == WRITE_ACCEPT);
      request_address_q <= (state_q == WRITE_ACCEPT) ? s_axi_awaddr[15:2] : s_axi_araddr[15:2];
      request_full_strobe_q <= (s_axi_wstrb == 4'hF);
    end
    request_wdata_q <= s_axi_wdata;
  end

  // Store the response
  ambr_clock_gate u_response_gate (
    .clk         (axi_clk),
    .enable      (response_arrived || !axi_rst_n),
    .test_enable (scan_en),
    .gated_clk   (response_gated_clk)
  );

  always_ff @(posedge response_gated_clk) begin
    if (!axi_rst_n) begin
      rdata_q <= '0;
      error_q <= 1'b0;
    end else begin
      rdata_q <= response_rdata;
      error_q <= response_error;
    end
  end

  // Ignore the byte offset
  assign byte_offset_unused = ^{s_axi_awaddr[1:0], s_axi_araddr[1:0]};

  // Drive the AXI outputs
  assign s_axi_awready = (state_q == WRITE_ACCEPT);
  assign s_axi_wready = (state_q == WRITE_ACCEPT);
  assign s_axi_arready = (state_q == READ_ACCEPT);
  assign s_axi_bvalid = (state_q == WRITE_RESPONSE);
  assign s_axi_bresp = {error_q, 1'b0};
  assign s_axi_rvalid = (state_q == READ_RESPONSE);
  assign s_axi_rdata = rdata_q;
  assign s_axi_rresp = {error_q, 1'b0};

  assign request_toggle = request_toggle_q;
  assign request_write = request_write_q;
  assign request_address = request_address_q;
  assign request_wdata = request_wdata_q;
  assign request_full_strobe = request_full_strobe_q;

endmodule
