module scan_case (core_clk,
    core_rst_n,
    scan_en,
    test_mode,
    load,
    scan_in,
    scan_out);
 input core_clk;
 input core_rst_n;
 input scan_en;
 input test_mode;
 input load;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire rst_n;
 wire se;
 wire gclk;
 wire clk_leaf;
 wire si_1;
 wire \u_reset_sync/stage1 ;
 wire \u_reset_sync/stage2 ;
 wire \count[0] ;
 wire count_next;
 wire \data[0] ;
 wire \data[1] ;
 wire \data[2] ;
 wire one;

 sg13g2_tiehi tie_one (.L_HI(one));
 sg13g2_buf_1 scan_enable_buffer (.A(scan_en),
    .X(se));
 sg13g2_buf_1 clock_buffer (.A(core_clk),
    .X(clk_leaf));
 sg13g2_slgcp_1 \u_gate/u_cell  (.GATE(load),
    .SCE(se),
    .CLK(core_clk),
    .GCLK(gclk));
 sg13g2_mux2_1 \u_reset_sync/bypass  (.A0(\u_reset_sync/stage2 ),
    .A1(core_rst_n),
    .S(test_mode),
    .X(rst_n));
 sg13g2_sdfrbpq_1 \u_reset_sync/stage1$_DFF_PN0_  (.Q(\u_reset_sync/stage1 ),
    .CLK(clk_leaf),
    .RESET_B(core_rst_n),
    .SCD(si_1),
    .D(one),
    .SCE(se));
 sg13g2_sdfrbpq_1 \u_reset_sync/stage2$_DFF_PN0_  (.Q(\u_reset_sync/stage2 ),
    .CLK(clk_leaf),
    .RESET_B(core_rst_n),
    .SCD(\u_reset_sync/stage1 ),
    .D(\u_reset_sync/stage1 ),
    .SCE(se));
 sg13g2_inv_1 count_invert (.A(\count[0] ),
    .Y(count_next));
 sg13g2_sdfrbpq_1 \count[0]$_DFF_PN0_  (.Q(\count[0] ),
    .CLK(core_clk),
    .RESET_B(rst_n),
    .SCD(\u_reset_sync/stage2 ),
    .D(count_next),
    .SCE(se));
 sg13g2_buf_1 scan_in_buffer (.A(scan_in[1]),
    .X(si_1));
 sg13g2_sdfrbpq_1 \data[2]$_DFF_PN0_  (.Q(\data[2] ),
    .CLK(clk_leaf),
    .RESET_B(rst_n),
    .SCD(scan_in[0]),
    .D(\count[0] ),
    .SCE(se));
 sg13g2_sdfrbpq_1 \data[0]$_DFFE_PN0P_  (.Q(\data[0] ),
    .CLK(gclk),
    .RESET_B(rst_n),
    .SCD(\data[2] ),
    .D(\data[2] ),
    .SCE(se));
 sg13g2_sdfrbpq_1 \data[1]$_DFFE_PN0P_  (.Q(\data[1] ),
    .CLK(gclk),
    .RESET_B(rst_n),
    .SCD(\data[0] ),
    .D(\data[0] ),
    .SCE(se));
 sg13g2_buf_1 scan_out_buffer (.A(\data[1] ),
    .X(scan_out[1]));
 assign scan_out[0] = \count[0] ;
endmodule
