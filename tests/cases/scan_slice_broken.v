// Slice netlist of four 3-flop scan chains with chain 2 broken: its middle flop's SI is tied low
module ambr_slice (cfg_req_valid, cfg_req_write, cfg_rsp_valid, clk, in_credit, in_valid, out_credit,
    out_valid, rst_n, scan_en, tick, cfg_req_addr, cfg_req_wdata, cfg_rsp_rdata, in_data, out_data,
    scan_in, scan_out);
 input cfg_req_valid;
 input cfg_req_write;
 output cfg_rsp_valid;
 input clk;
 output in_credit;
 input in_valid;
 input out_credit;
 output out_valid;
 input rst_n;
 input scan_en;
 input tick;
 input [9:0] cfg_req_addr;
 input [31:0] cfg_req_wdata;
 output [31:0] cfg_rsp_rdata;
 input [45:0] in_data;
 output [45:0] out_data;
 input [3:0] scan_in;
 output [3:0] scan_out;

 wire low;
 wire [11:0] q;

 TIELOx1_ASAP7_75t_L tie (.L(low));
 SDFHx1_ASAP7_75t_L f00 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[0]), .QN(q[0]));
 SDFHx1_ASAP7_75t_L f01 (.CLK(clk), .D(low), .SE(scan_en), .SI(q[0]), .QN(q[1]));
 SDFHx1_ASAP7_75t_L f02 (.CLK(clk), .D(low), .SE(scan_en), .SI(q[1]), .QN(q[2]));
 SDFHx1_ASAP7_75t_L f10 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[1]), .QN(q[3]));
 SDFHx1_ASAP7_75t_L f11 (.CLK(clk), .D(low), .SE(scan_en), .SI(q[3]), .QN(q[4]));
 SDFHx1_ASAP7_75t_L f12 (.CLK(clk), .D(low), .SE(scan_en), .SI(q[4]), .QN(q[5]));
 SDFHx1_ASAP7_75t_L f20 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[2]), .QN(q[6]));
 SDFHx1_ASAP7_75t_L f21 (.CLK(clk), .D(low), .SE(scan_en), .SI(low), .QN(q[7]));
 SDFHx1_ASAP7_75t_L f22 (.CLK(clk), .D(low), .SE(scan_en), .SI(q[7]), .QN(q[8]));
 SDFHx1_ASAP7_75t_L f30 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[3]), .QN(q[9]));
 SDFHx1_ASAP7_75t_L f31 (.CLK(clk), .D(low), .SE(scan_en), .SI(q[9]), .QN(q[10]));
 SDFHx1_ASAP7_75t_L f32 (.CLK(clk), .D(low), .SE(scan_en), .SI(q[10]), .QN(q[11]));
 BUFx2_ASAP7_75t_L o0 (.A(q[2]), .Y(scan_out[0]));
 BUFx2_ASAP7_75t_L o1 (.A(q[5]), .Y(scan_out[1]));
 BUFx2_ASAP7_75t_L o2 (.A(q[8]), .Y(scan_out[2]));
 BUFx2_ASAP7_75t_L o3 (.A(q[11]), .Y(scan_out[3]));
 assign cfg_rsp_valid = low;
 assign in_credit = low;
 assign out_valid = low;
 assign cfg_rsp_rdata = 32'b0;
 assign out_data = 46'b0;
endmodule
