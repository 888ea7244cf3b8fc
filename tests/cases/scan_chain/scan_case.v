// Two short scan chains
module scan_case (clk, rst_n, scan_en, data_in, data_out, scan_in, scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input data_in;
 output data_out;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire enable;
 wire gated_clock;
 wire chain_head;
 wire f0_qn;
 wire f1_qn;
 wire f2_qn;
 wire f3_qn;
 wire f3_held;
 wire f4_qn;
 wire f0_d;
 wire f1_d;
 wire low;

 TIELOx1_ASAP7_75t_L tie (.L(low));
 BUFx2_ASAP7_75t_R in_buffer (.A(scan_in[0]), .Y(chain_head));
 NAND2xp5_ASAP7_75t_R logic0 (.A(data_in), .B(rst_n), .Y(f0_d));
 XOR2xp5_ASAP7_75t_L logic1 (.A(f0_qn), .B(f4_qn), .Y(f1_d));
 ICGx1_ASAP7_75t_R gate (.CLK(clk), .ENA(low), .SE(scan_en), .GCLK(gated_clock));
 SDFHx1_ASAP7_75t_R f0 (.CLK(clk), .D(f0_d), .SE(scan_en), .SI(chain_head), .QN(f0_qn));
 SDFHx2_ASAP7_75t_L f1 (.CLK(clk), .D(f1_d), .SE(scan_en), .SI(f0_qn), .QN(f1_qn));
 SDFHx1_ASAP7_75t_SL f2 (.CLK(gated_clock), .D(f1_qn), .SE(scan_en), .SI(f1_qn), .QN(f2_qn));
 INVx1_ASAP7_75t_R out_inverter (.A(f2_qn), .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_R f3 (.CLK(clk), .D(f2_qn), .SE(scan_en), .SI(scan_in[1]), .QN(f3_qn));
 HB1xp67_ASAP7_75t_R hold (.A(f3_qn), .Y(f3_held));
 SDFHx4_ASAP7_75t_R f4 (.CLK(gated_clock), .D(f3_qn), .SE(scan_en), .SI(f3_held), .QN(f4_qn));
 BUFx2_ASAP7_75t_L out_buffer (.A(f4_qn), .Y(scan_out[1]));
 assign data_out = f1_qn;
endmodule
