module mmu_top (clk, in, out);
 input clk;
 input [3:0] in;
 output [3:0] out;

 wire [3:0] slice_q;

 mmu_slice u_slice0 (.clk(clk), .d(in[0]), .q(slice_q[0]));
 mmu_slice u_slice1 (.clk(clk), .d(in[1]), .q(slice_q[1]));
 mmu_slice u_slice2 (.clk(clk), .d(in[2]), .q(slice_q[2]));
 mmu_slice u_slice3 (.clk(clk), .d(in[3]), .q(slice_q[3]));
 HAxp5_ASAP7_75t_R spare_adder (.A(in[0]), .B(in[1]));
 DFFHQNx1_ASAP7_75t_R out_0 (.CLK(clk), .D(slice_q[0]), .QN(out[0]));
 DFFHQNx1_ASAP7_75t_R out_1 (.CLK(clk), .D(slice_q[1]), .QN(out[1]));
 DFFHQNx1_ASAP7_75t_R out_2 (.CLK(clk), .D(slice_q[2]), .QN(out[2]));
 DFFHQNx1_ASAP7_75t_R out_3 (.CLK(clk), .D(slice_q[3]), .QN(out[3]));
endmodule
