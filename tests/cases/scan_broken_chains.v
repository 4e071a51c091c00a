module mmu_slice (clk, rst_n, scan_en, test_mode, scan_in, scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input test_mode;
 input [3:0] scan_in;
 output [3:0] scan_out;

 wire zero;
 wire a0, a1, a2;
 wire b0, b1, b2;
 wire c0, c1, c2;
 wire d0, d1, d1n;
 wire e0;

 TIELOx1_ASAP7_75t_R tie (.L(zero));

 // chain 0 is sound
 SDFHx1_ASAP7_75t_R a_0 (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[0]), .QN(a0));
 SDFHx1_ASAP7_75t_SL a_1 (.CLK(clk), .D(zero), .SE(scan_en), .SI(a0), .QN(a1));
 SDFHx1_ASAP7_75t_L a_2 (.CLK(clk), .D(zero), .SE(scan_en), .SI(a1), .QN(a2));
 BUFx2_ASAP7_75t_R a_out (.A(a2), .Y(scan_out[0]));

 // chain 1: the middle flip-flop's scan enable is tied low, so it loads its D pin
 SDFHx1_ASAP7_75t_R b_0 (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[1]), .QN(b0));
 SDFHx1_ASAP7_75t_R b_1 (.CLK(clk), .D(zero), .SE(zero), .SI(b0), .QN(b1));
 SDFHx1_ASAP7_75t_R b_2 (.CLK(clk), .D(zero), .SE(scan_en), .SI(b1), .QN(b2));
 BUFx2_ASAP7_75t_R b_out (.A(b2), .Y(scan_out[1]));

 // chain 2 is sound, but its output port is driven by chain 3
 SDFHx1_ASAP7_75t_R c_0 (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[2]), .QN(c0));
 SDFHx1_ASAP7_75t_R c_1 (.CLK(clk), .D(zero), .SE(scan_en), .SI(c0), .QN(c1));
 SDFHx1_ASAP7_75t_R c_2 (.CLK(clk), .D(zero), .SE(scan_en), .SI(c1), .QN(c2));
 BUFx2_ASAP7_75t_R c_out (.A(d1n), .Y(scan_out[2]));

 // chain 3: an inverter after the last flip-flop turns the pattern over
 SDFHx1_ASAP7_75t_R d_0 (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[3]), .QN(d0));
 SDFHx1_ASAP7_75t_R d_1 (.CLK(clk), .D(zero), .SE(scan_en), .SI(d0), .QN(d1));
 INVx1_ASAP7_75t_R d_invert (.A(d1), .Y(d1n));
 BUFx2_ASAP7_75t_R d_out (.A(d1n), .Y(scan_out[3]));

 // a scan flip-flop on no chain
 SDFHx1_ASAP7_75t_R e_0 (.CLK(clk), .D(zero), .SE(scan_en), .SI(zero), .QN(e0));
endmodule
