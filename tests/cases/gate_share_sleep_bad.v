// Eight of ten flops behind local gates, nine with the sleep gate: 80% local.
module gate_share_sleep_bad (clk, enable, scan_en, d, q);
 input clk;
 input [2:0] enable;
 input scan_en;
 input d;
 output [9:0] q;

 wire clk_root;
 wire clk_awake;
 wire clk_walk;
 wire clk_walk_buffered;
 wire clk_bank;

 sg13g2_buf_4 root_buffer (.A(clk), .X(clk_root));
 sg13g2_slgcp_1 sleep_gate (.GATE(enable[0]), .SCE(scan_en), .CLK(clk_root), .GCLK(clk_awake));
 sg13g2_slgcp_1 walk_gate (.GATE(enable[1]), .SCE(scan_en), .CLK(clk_awake), .GCLK(clk_walk));
 sg13g2_buf_2 walk_buffer (.A(clk_walk), .X(clk_walk_buffered));
 sg13g2_slgcp_1 bank_gate (.GATE(enable[2]), .SCE(scan_en), .CLK(clk_walk_buffered), .GCLK(clk_bank));
 sg13g2_dfrbpq_1 bank_flop_0 (.CLK(clk_bank), .D(d), .RESET_B(1'b1), .Q(q[0]));
 sg13g2_dfrbpq_1 bank_flop_1 (.CLK(clk_bank), .D(q[0]), .RESET_B(1'b1), .Q(q[1]));
 sg13g2_dfrbpq_1 bank_flop_2 (.CLK(clk_bank), .D(q[1]), .RESET_B(1'b1), .Q(q[2]));
 sg13g2_dfrbpq_1 bank_flop_3 (.CLK(clk_bank), .D(q[2]), .RESET_B(1'b1), .Q(q[3]));
 sg13g2_dfrbpq_1 bank_flop_4 (.CLK(clk_bank), .D(q[3]), .RESET_B(1'b1), .Q(q[4]));
 sg13g2_dfrbpq_1 bank_flop_5 (.CLK(clk_bank), .D(q[4]), .RESET_B(1'b1), .Q(q[5]));
 sg13g2_dfrbpq_1 bank_flop_6 (.CLK(clk_bank), .D(q[5]), .RESET_B(1'b1), .Q(q[6]));
 sg13g2_dfrbpq_1 walk_flop (.CLK(clk_walk_buffered), .D(q[6]), .RESET_B(1'b1), .Q(q[7]));
 sg13g2_dfrbpq_1 sleep_flop (.CLK(clk_awake), .D(q[7]), .RESET_B(1'b1), .Q(q[8]));
 sg13g2_dfrbpq_1 root_flop (.CLK(clk_root), .D(q[8]), .RESET_B(1'b1), .Q(q[9]));
endmodule
