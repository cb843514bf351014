// Shaper top level

module ambr_top (
  input  logic          clk,
  input  logic          axi_clk,
  input  logic          rst_n,
  input  logic          in_valid,
  output logic          in_ready,
  input  logic [45:0]   in_data,
  output logic          out_valid,
  input  logic          out_ready,
  output logic [45:0]   out_data,
  input  logic [575:0]  pb_in,
  output logic [575:0]  pb_out,
  input  logic          s_axi_awvalid,
  output logic          s_axi_awready,
  input  logic [15:0]   s_axi_awaddr,
  input  logic          s_axi_wvalid,
  output logic          s_axi_wready,
  input  logic [31:0]   s_axi_wdata,
  input  logic [3:0]    s_axi_wstrb,
  output logic          s_axi_bvalid,
  input  logic          s_axi_bready,
  output logic [1:0]    s_axi_bresp,
  input  logic          s_axi_arvalid,
  output logic          s_axi_arready,
  input  logic [15:0]   s_axi_araddr,
  output logic          s_axi_rvalid,
  input  logic          s_axi_rready,
  output logic [31:0]   s_axi_rdata,
  output logic [1:0]    s_axi_rresp,
  input  logic          scan_en,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out
);

  localparam int SLICES = 8;
  localparam int WIDTH = 46;
  localparam int TICK_PERIOD_RESET = 900;

  logic                         core_rst_n;
  logic [SLICES-1:0]            slice_rst_n;
  logic                         port_enable;
  logic [SLICES-1:0]            slice_in_valid;
  logic [WIDTH-1:0]             slice_in_data;
  logic [SLICES-1:0]            slice_in_credit;
  logic [SLICES-1:0]            slice_out_valid;
  logic [SLICES-1:0][WIDTH-1:0] slice_out_data;
  logic [SLICES-1:0]            slice_out_credit;
  logic [SLICES-1:0]            slice_cfg_req_valid;
  logic                         cfg_req_write;
  logic [9:0]                   cfg_req_addr;
  logic [31:0]                  cfg_req_wdata;
  logic [SLICES-1:0]            slice_cfg_rsp_valid;
  logic [SLICES-1:0][31:0]      slice_cfg_rsp_rdata;
  logic [SLICES-1:0]            slice_tick;
  logic [SLICES-1:0][3:0]       slice_scan_in;
  logic [SLICES-1:0][3:0]       slice_scan_out;
  logic [SLICES-1:0]            init_done;
  logic                         accept_pulse;
  logic                         release_pulse;
  logic [31:0]                  accepted_count;
  logic [31:0]                  released_count;
  logic [31:0]                  tick_count;
  logic                         tick_enable;
  logic [15:0]                  tick_period;
  logic                         request_toggle;
  logic                         request_write;
  logic [13:0]                  request_address;
  logic [31:0]                  request_wdata;
  logic                         request_full_strobe;
  logic                         response_toggle;
  logic [31:0]                  response_rdata;
  logic                         response_error;

  // Stretch and pipe the reset
  ambr_reset #(
    .STRETCH_CYCLES (16),
    .SLICES         (SLICES)
  ) u_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .core_rst_n  (core_rst_n),
    .slice_rst_n (slice_rst_n),
    .port_enable (port_enable)
  );

  // Distribute descriptors to the slices
  ambr_ingress #(
    .WIDTH   (WIDTH),
    .SLICES  (SLICES),
    .CREDITS (8)
  ) u_ingress (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .port_enable  (port_enable),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .in_data      (in_data),
    .slice_credit (slice_in_credit),
    .slice_valid  (slice_in_valid),
    .slice_data   (slice_in_data),
    .init_done    (init_done),
    .accept_pulse (accept_pulse)
  );

  // Merge the released descriptors
  ambr_egress #(
    .WIDTH       (WIDTH),
    .SLICES      (SLICES),
    .SLICE_DEPTH (4),
    .EAST_DEPTH  (3)
  ) u_egress (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .port_enable   (port_enable),
    .slice_valid   (slice_out_valid),
    .slice_data    (slice_out_data),
    .slice_credit  (slice_out_credit),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_data      (out_data),
    .release_pulse (release_pulse)
  );

  // Count accepted and released descriptors
  ambr_event_counter #(
    .WIDTH (32)
  ) u_accepted (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .event_pulse (accept_pulse),
    .count       (accepted_count)
  );

  ambr_event_counter #(
    .WIDTH (32)
  ) u_released (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .event_pulse (release_pulse),
    .count       (released_count)
  );

  // Issue the ticks
  ambr_tick #(
    .SLICES       (SLICES),
    .PERIOD_WIDTH (16),
    .RESET_PERIOD (TICK_PERIOD_RESET)
  ) u_tick (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .tick_enable (tick_enable),
    .tick_period (tick_period),
    .slice_tick  (slice_tick),
    .tick_count  (tick_count)
  );

  // Serve the AXI4-Lite slave
  // The slave is held in reset exactly while the ports are closed, on every axi_clk edge.
  ambr_axi u_axi (
    .axi_clk             (axi_clk),
    .axi_rst_n           (port_enable),
    .scan_en             (scan_en),
    .s_axi_awvalid       (s_axi_awvalid),
    .s_axi_awready       (s_axi_awready),
    .s_axi_awaddr        (s_axi_awaddr),
    .s_axi_wvalid        (s_axi_wvalid),
    .s_axi_wready        (s_axi_wready),
    .s_axi_wdata         (s_axi_wdata),
    .s_axi_wstrb         (s_axi_wstrb),
    .s_axi_bvalid        (s_axi_bvalid),
    .s_axi_bready        (s_axi_bready),
    .s_axi_bresp         (s_axi_bresp),
    .s_axi_arvalid       (s_axi_arvalid),
    .s_axi_arready       (s_axi_arready),
    .s_axi_araddr        (s_axi_araddr),
    .s_axi_rvalid        (s_axi_rvalid),
    .s_axi_rready        (s_axi_rready),
    .s_axi_rdata         (s_axi_rdata),
    .s_axi_rresp         (s_axi_rresp),
    .request_toggle      (request_toggle),
    .request_write       (request_write),
    .request_address     (request_address),
    .request_wdata       (request_wdata),
    .request_full_strobe (request_full_strobe),
    .response_toggle     (response_toggle),
    .response_rdata      (response_rdata),
    .response_error      (response_error)
  );

  // Configure the block
  ambr_config #(
    .SLICES       (SLICES),
    .PERIOD_WIDTH (16),
    .RESET_PERIOD (TICK_PERIOD_RESET)
  ) u_config (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .request_toggle      (request_toggle),
    .request_write       (request_write),
    .request_address     (request_address),
    .request_wdata       (request_wdata),
    .request_full_strobe (request_full_strobe),
    .response_toggle     (response_toggle),
    .response_rdata      (response_rdata),
    .response_error      (response_error),
    .init_done           (init_done),
    .accepted_count      (accepted_count),
    .released_count      (released_count),
    .tick_count          (tick_count),
    .tick_enable         (tick_enable),
    .tick_period         (tick_period),
    .cfg_req_valid       (slice_cfg_req_valid),
    .cfg_req_write       (cfg_req_write),
    .cfg_req_addr        (cfg_req_addr),
    .cfg_req_wdata       (cfg_req_wdata),
    .cfg_rsp_valid       (slice_cfg_rsp_valid),
    .cfg_rsp_rdata       (slice_cfg_rsp_rdata)
  );

  // Carry the packet-buffer write bus
  ambr_pbw_pipe #(
    .WIDTH (576)
  ) u_pbw_pipe (
    .clk    (clk),
    .pb_in  (pb_in),
    .pb_out (pb_out)
  );

  // Chain the scan ports through the slices
  // Chain 2n passes chains 0 and 1 of slice n, chain 2n + 1 its chains 2 and 3. The top's own registers join after placement.
  always_comb begin
    for (int n = 0; n < SLICES; n++) begin
      slice_scan_in[n] = {slice_scan_out[n][2], scan_in[2*n+1], slice_scan_out[n][0], scan_in[2*n]};
      scan_out[2*n] = slice_scan_out[n][1];
      scan_out[2*n+1] = slice_scan_out[n][3];
    end
  end

  // Connect the slices
  // Slices 0 to 3 form the north row and slices 4 to 7 the south row.
  ambr_slice u_slice0 (
    .clk           (clk),
    .rst_n         (slice_rst_n[0]),
    .in_valid      (slice_in_valid[0]),
    .in_data       (slice_in_data),
    .in_credit     (slice_in_credit[0]),
    .out_valid     (slice_out_valid[0]),
    .out_data      (slice_out_data[0]),
    .out_credit    (slice_out_credit[0]),
    .cfg_req_valid (slice_cfg_req_valid[0]),
    .cfg_req_write (cfg_req_write),
    .cfg_req_addr  (cfg_req_addr),
    .cfg_req_wdata (cfg_req_wdata),
    .cfg_rsp_valid (slice_cfg_rsp_valid[0]),
    .cfg_rsp_rdata (slice_cfg_rsp_rdata[0]),
    .tick          (slice_tick[0]),
    .scan_en       (scan_en),
    .scan_in       (slice_scan_in[0]),
    .scan_out      (slice_scan_out[0])
  );

  ambr_slice u_slice1 (
    .clk           (clk),
    .rst_n         (slice_rst_n[1]),
    .in_valid      (slice_in_valid[1]),
    .in_data       (slice_in_data),
    .in_credit     (slice_in_credit[1]),
    .out_valid     (slice_out_valid[1]),
    .out_data      (slice_out_data[1]),
    .out_credit    (slice_out_credit[1]),
    .cfg_req_valid (slice_cfg_req_valid[1]),
    .cfg_req_write (cfg_req_write),
    .cfg_req_addr  (cfg_req_addr),
    .cfg_req_wdata (cfg_req_wdata),
    .cfg_rsp_valid (slice_cfg_rsp_valid[1]),
    .cfg_rsp_rdata (slice_cfg_rsp_rdata[1]),
    .tick          (slice_tick[1]),
    .scan_en       (scan_en),
    .scan_in       (slice_scan_in[1]),
    .scan_out      (slice_scan_out[1])
  );

  ambr_slice u_slice2 (
    .clk           (clk),
    .rst_n         (slice_rst_n[2]),
    .in_valid      (slice_in_valid[2]),
    .in_data       (slice_in_data),
    .in_credit     (slice_in_credit[2]),
    .out_valid     (slice_out_valid[2]),
    .out_data      (slice_out_data[2]),
    .out_credit    (slice_out_credit[2]),
    .cfg_req_valid (slice_cfg_req_valid[2]),
    .cfg_req_write (cfg_req_write),
    .cfg_req_addr  (cfg_req_addr),
    .cfg_req_wdata (cfg_req_wdata),
    .cfg_rsp_valid (slice_cfg_rsp_valid[2]),
    .cfg_rsp_rdata (slice_cfg_rsp_rdata[2]),
    .tick          (slice_tick[2]),
    .scan_en       (scan_en),
    .scan_in       (slice_scan_in[2]),
    .scan_out      (slice_scan_out[2])
  );

  ambr_slice u_slice3 (
    .clk           (clk),
    .rst_n         (slice_rst_n[3]),
    .in_valid      (slice_in_valid[3]),
    .in_data       (slice_in_data),
    .in_credit     (slice_in_credit[3]),
    .out_valid     (slice_out_valid[3]),
    .out_data      (slice_out_data[3]),
    .out_credit    (slice_out_credit[3]),
    .cfg_req_valid (slice_cfg_req_valid[3]),
    .cfg_req_write (cfg_req_write),
    .cfg_req_addr  (cfg_req_addr),
    .cfg_req_wdata (cfg_req_wdata),
    .cfg_rsp_valid (slice_cfg_rsp_valid[3]),
    .cfg_rsp_rdata (slice_cfg_rsp_rdata[3]),
    .tick          (slice_tick[3]),
    .scan_en       (scan_en),
    .scan_in       (slice_scan_in[3]),
    .scan_out      (slice_scan_out[3])
  );

  ambr_slice u_slice4 (
    .clk           (clk),
    .rst_n         (slice_rst_n[4]),
    .in_valid      (slice_in_valid[4]),
    .in_data       (slice_in_data),
    .in_credit     (slice_in_credit[4]),
    .out_valid     (slice_out_valid[4]),
    .out_data      (slice_out_data[4]),
    .out_credit    (slice_out_credit[4]),
    .cfg_req_valid (slice_cfg_req_valid[4]),
    .cfg_req_write (cfg_req_write),
    .cfg_req_addr  (cfg_req_addr),
    .cfg_req_wdata (cfg_req_wdata),
    .cfg_rsp_valid (slice_cfg_rsp_valid[4]),
    .cfg_rsp_rdata (slice_cfg_rsp_rdata[4]),
    .tick          (slice_tick[4]),
    .scan_en       (scan_en),
    .scan_in       (slice_scan_in[4]),
    .scan_out      (slice_scan_out[4])
  );

  ambr_slice u_slice5 (
    .clk           (clk),
    .rst_n         (slice_rst_n[5]),
    .in_valid      (slice_in_valid[5]),
    .in_data       (slice_in_data),
    .in_credit     (slice_in_credit[5]),
    .out_valid     (slice_out_valid[5]),
    .out_data      (slice_out_data[5]),
    .out_credit    (slice_out_credit[5]),
    .cfg_req_valid (slice_cfg_req_valid[5]),
    .cfg_req_write (cfg_req_write),
    .cfg_req_addr  (cfg_req_addr),
    .cfg_req_wdata (cfg_req_wdata),
    .cfg_rsp_valid (slice_cfg_rsp_valid[5]),
    .cfg_rsp_rdata (slice_cfg_rsp_rdata[5]),
    .tick          (slice_tick[5]),
    .scan_en       (scan_en),
    .scan_in       (slice_scan_in[5]),
    .scan_out      (slice_scan_out[5])
  );

  ambr_slice u_slice6 (
    .clk           (clk),
    .rst_n         (slice_rst_n[6]),
    .in_valid      (slice_in_valid[6]),
    .in_data       (slice_in_data),
    .in_credit     (slice_in_credit[6]),
    .out_valid     (slice_out_valid[6]),
    .out_data      (slice_out_data[6]),
    .out_credit    (slice_out_credit[6]),
    .cfg_req_valid (slice_cfg_req_valid[6]),
    .cfg_req_write (cfg_req_write),
    .cfg_req_addr  (cfg_req_addr),
    .cfg_req_wdata (cfg_req_wdata),
    .cfg_rsp_valid (slice_cfg_rsp_valid[6]),
    .cfg_rsp_rdata (slice_cfg_rsp_rdata[6]),
    .tick          (slice_tick[6]),
    .scan_en       (scan_en),
    .scan_in       (slice_scan_in[6]),
    .scan_out      (slice_scan_out[6])
  );

  ambr_slice u_slice7 (
    .clk           (clk),
    .rst_n         (slice_rst_n[7]),
    .in_valid      (slice_in_valid[7]),
    .in_data       (slice_in_data),
    .in_credit     (slice_in_credit[7]),
    .out_valid     (slice_out_valid[7]),
    .out_data      (slice_out_data[7]),
    .out_credit    (slice_out_credit[7]),
    .cfg_req_valid (slice_cfg_req_valid[7]),
    .cfg_req_write (cfg_req_write),
    .cfg_req_addr  (cfg_req_addr),
    .cfg_req_wdata (cfg_req_wdata),
    .cfg_rsp_valid (slice_cfg_rsp_valid[7]),
    .cfg_rsp_rdata (slice_cfg_rsp_rdata[7]),
    .tick          (slice_tick[7]),
    .scan_en       (scan_en),
    .scan_in       (slice_scan_in[7]),
    .scan_out      (slice_scan_out[7])
  );

endmodule
