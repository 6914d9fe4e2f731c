module sesheke_laf (core_clk,
    phy_sample,
    map_bits);
 input core_clk;
 input [3:0] phy_sample;
 output [1:0] map_bits;

 wire clk_root;
 wire clk_top;
 wire tie_one;
 wire \frame0[0] ;
 wire \frame0[1] ;
 wire \frame1[0] ;
 wire \frame1[1] ;
 wire map_d0;
 wire map_d1;
 wire map_q0;
 wire map_q1;

 sg13g2_buf_4 clkbuf_root (.A(core_clk),
    .X(clk_root));
 sg13g2_buf_4 clkbuf_top (.A(clk_root),
    .X(clk_top));
 sg13g2_tiehi tie (.L_HI(tie_one));
 link_partition u_part0 (.core_clk(clk_root),
    .sample_in({phy_sample[1],
    phy_sample[0]}),
    .frame_bits({\frame0[1] ,
    \frame0[0] }));
 link_partition u_part1 (.core_clk(clk_root),
    .sample_in({phy_sample[3],
    phy_sample[2]}),
    .frame_bits({\frame1[1] ,
    \frame1[0] }));
 sg13g2_xor2_1 merge0 (.A(\frame0[0] ),
    .B(\frame1[0] ),
    .X(map_d0));
 sg13g2_xor2_1 merge1 (.A(\frame0[1] ),
    .B(\frame1[1] ),
    .X(map_d1));
 sg13g2_dfrbpq_1 map_reg0 (.CLK(clk_top),
    .D(map_d0),
    .RESET_B(tie_one),
    .Q(map_q0));
 sg13g2_dfrbpq_1 map_reg1 (.CLK(clk_top),
    .D(map_d1),
    .RESET_B(tie_one),
    .Q(map_q1));
 sg13g2_buf_1 output0 (.A(map_q0),
    .X(map_bits[0]));
 sg13g2_buf_1 output1 (.A(map_q1),
    .X(map_bits[1]));
endmodule
