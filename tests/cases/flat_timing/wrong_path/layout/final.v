module link_partition (core_clk,
    sample_in,
    frame_bits);
 input core_clk;
 input [1:0] sample_in;
 output [1:0] frame_bits;

 wire clk_leaf;
 wire tie_one;
 wire sample_buffered;
 wire sample_q;
 wire frame_d;
 wire frame_q;

 sg13g2_buf_4 clkbuf_0 (.A(core_clk),
    .X(clk_leaf));
 sg13g2_tiehi tie (.L_HI(tie_one));
 sg13g2_buf_1 input0 (.A(sample_in[0]),
    .X(sample_buffered));
 sg13g2_dfrbpq_1 sample_reg (.CLK(clk_leaf),
    .D(sample_buffered),
    .RESET_B(tie_one),
    .Q(sample_q));
 sg13g2_xor2_1 mix (.A(sample_q),
    .B(sample_in[1]),
    .X(frame_d));
 sg13g2_dfrbpq_1 frame_reg (.CLK(clk_leaf),
    .D(frame_d),
    .RESET_B(tie_one),
    .Q(frame_q));
 sg13g2_buf_1 output0 (.A(frame_q),
    .X(frame_bits[0]));
 sg13g2_buf_1 output1 (.A(sample_q),
    .X(frame_bits[1]));
endmodule
