// Top scan shift bench
module ambr_top_scan_tb;

  localparam int CHAINS = 16;

  logic clk;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  scan_chain_check #(.CHAINS(CHAINS)) u_check (
    .clk(clk),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Both clock ports carry the scan clock; functional inputs held
  ambr_top u_dut (
    .clk(clk),
    .axi_clk(clk),
    .rst_n(1'b1),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .in_valid(1'b0),
    .in_data('0),
    .in_ready(),
    .out_valid(),
    .out_data(),
    .out_ready(1'b0),
    .pb_in('0),
    .pb_out(),
    .s_axi_awvalid(1'b0),
    .s_axi_awaddr('0),
    .s_axi_awready(),
    .s_axi_wvalid(1'b0),
    .s_axi_wdata('0),
    .s_axi_wstrb('0),
    .s_axi_wready(),
    .s_axi_bvalid(),
    .s_axi_bresp(),
    .s_axi_bready(1'b0),
    .s_axi_arvalid(1'b0),
    .s_axi_araddr('0),
    .s_axi_arready(),
    .s_axi_rvalid(),
    .s_axi_rdata(),
    .s_axi_rresp(),
    .s_axi_rready(1'b0)
  );

endmodule
