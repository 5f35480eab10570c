// One flop behind a clock gate and three on the ungated root: 25%.
module gate_share_bad (clk, enable, scan_en, d, q);
 input clk;
 input enable;
 input scan_en;
 input d;
 output [3:0] q;

 wire clk_root;
 wire clk_gated;

 sg13g2_buf_4 root_buffer (.A(clk), .X(clk_root));
 sg13g2_slgcp_1 gate (.GATE(enable), .SCE(scan_en), .CLK(clk_root), .GCLK(clk_gated));
 sg13g2_dfrbpq_1 gated_flop (.CLK(clk_gated), .D(d), .RESET_B(1'b1), .Q(q[0]));
 sg13g2_dfrbpq_1 root_flop_1 (.CLK(clk_root), .D(q[0]), .RESET_B(1'b1), .Q(q[1]));
 sg13g2_dfrbpq_1 root_flop_2 (.CLK(clk_root), .D(q[1]), .RESET_B(1'b1), .Q(q[2]));
 sg13g2_dfrbpq_1 root_flop_3 (.CLK(clk), .D(q[2]), .RESET_B(1'b1), .Q(q[3]));
endmodule
