module mmu_slice (clk, d, q);
 input clk;
 input d;
 output q;

 wire [8:0] late;

 // the slice's clock reaches its register through a long chain, with no early branch at the top to make up for it
 HB1xp67_ASAP7_75t_R clock_delay_0 (.A(clk), .Y(late[0]));
 HB1xp67_ASAP7_75t_R clock_delay_1 (.A(late[0]), .Y(late[1]));
 HB1xp67_ASAP7_75t_R clock_delay_2 (.A(late[1]), .Y(late[2]));
 HB1xp67_ASAP7_75t_R clock_delay_3 (.A(late[2]), .Y(late[3]));
 HB1xp67_ASAP7_75t_R clock_delay_4 (.A(late[3]), .Y(late[4]));
 HB1xp67_ASAP7_75t_R clock_delay_5 (.A(late[4]), .Y(late[5]));
 HB1xp67_ASAP7_75t_R clock_delay_6 (.A(late[5]), .Y(late[6]));
 HB1xp67_ASAP7_75t_R clock_delay_7 (.A(late[6]), .Y(late[7]));
 HB1xp67_ASAP7_75t_R clock_delay_8 (.A(late[7]), .Y(late[8]));
 DFFHQNx1_ASAP7_75t_R stage (.CLK(late[8]), .D(d), .QN(q));
endmodule
