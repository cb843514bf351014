// Liger-AMBR slice

module ambr_slice #(
  parameter int WHEEL_SLOTS = 64
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out,
  input  logic in_valid,
  input  logic [45:0] in_data,
  output logic in_credit,
  output logic out_valid,
  output logic [45:0] out_data,
  input  logic out_credit,
  input  logic cfg_req_valid,
  input  logic cfg_req_write,
  input  logic [9:0] cfg_req_addr,
  input  logic [31:0] cfg_req_wdata,
  output logic cfg_rsp_valid,
  output logic [31:0] cfg_rsp_rdata,
  input  logic tick
);

  // Scan chains are stitched after placement
  assign scan_out = '0;

  assign in_credit = 1'b0;
  assign out_valid = 1'b0;
  assign out_data = '0;
  assign cfg_rsp_valid = 1'b0;
  assign cfg_rsp_rdata = '0;

endmodule
