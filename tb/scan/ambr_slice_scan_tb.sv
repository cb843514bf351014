// Slice scan shift bench
module ambr_slice_scan_tb;

  localparam int CHAINS = 4;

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

  // Functional inputs held
  ambr_slice u_dut (
    .clk(clk),
    .rst_n(1'b1),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .in_valid(1'b0),
    .in_data('0),
    .in_credit(),
    .out_valid(),
    .out_data(),
    .out_credit(1'b0),
    .cfg_req_valid(1'b0),
    .cfg_req_write(1'b0),
    .cfg_req_addr('0),
    .cfg_req_wdata('0),
    .cfg_rsp_valid(),
    .cfg_rsp_rdata(),
    .tick(1'b0)
  );

endmodule
