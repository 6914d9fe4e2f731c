module link_partition (core_clk,
    test_mode,
    scan_en,
    sample_in,
    frame_bits);
 input core_clk;
 input test_mode;
 input scan_en;
 input [1:0] sample_in;
 output [1:0] frame_bits;

 wire clk_root;
 wire clk_gated;
 wire clk_muxed;
 wire clk_leaf;
 wire tie_one;
 wire frame_q0;
 wire frame_q1;
 wire capture_q;

 sg13g2_buf_4 clkbuf_root (.A(core_clk),
    .X(clk_root));
 sg13g2_slgcp_1 clock_gate (.CLK(clk_root),
    .GATE(sample_in[0]),
    .SCE(scan_en),
    .GCLK(clk_gated));
 sg13g2_mux2_1 clock_mux (.A0(clk_gated),
    .A1(clk_root),
    .S(test_mode),
    .X(clk_muxed));
 sg13g2_buf_4 clkbuf_leaf (.A(clk_muxed),
    .X(clk_leaf));
 sg13g2_tiehi tie (.L_HI(tie_one));
 sg13g2_dfrbpq_1 frame_reg0 (.CLK(clk_leaf),
    .D(sample_in[1]),
    .RESET_B(tie_one),
    .Q(frame_q0));
 sg13g2_dfrbpq_1 frame_reg1 (.CLK(clk_leaf),
    .D(frame_q0),
    .RESET_B(tie_one),
    .Q(frame_q1));
 sg13g2_dfrbpq_1 capture_reg (.CLK(clk_root),
    .D(frame_q1),
    .RESET_B(tie_one),
    .Q(capture_q));
 sg13g2_buf_1 output0 (.A(frame_q1),
    .X(frame_bits[0]));
 sg13g2_buf_1 output1 (.A(capture_q),
    .X(frame_bits[1]));
endmodule
