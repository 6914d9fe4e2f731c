module link_partition (core_clk,
    core_rst_n,
    reg_ack,
    reg_req,
    scan_en,
    test_mode,
    frame_bits,
    frame_status,
    scan_in,
    scan_out,
    xing_phase);
 input core_clk;
 input core_rst_n;
 output reg_ack;
 input reg_req;
 input scan_en;
 input test_mode;
 output [1:0] frame_bits;
 output [1:0] frame_status;
 input [0:0] scan_in;
 output [0:0] scan_out;
 input [1:0] xing_phase;

 wire rst_n;
 wire one;
 wire load;
 wire gclk;
 wire ack_next;
 wire \u_reset_sync/stage1 ;
 wire \u_reset_sync/stage2 ;
 wire \data[0] ;
 wire \data[1] ;
 wire \data_next[0] ;
 wire \data_next[1] ;
 wire \status_next[1] ;

 sg13g2_tiehi tie_one (.L_HI(one));
 sg13g2_mux2_1 \u_reset_sync/bypass  (.A0(\u_reset_sync/stage2 ),
    .A1(core_rst_n),
    .S(test_mode),
    .X(rst_n));
 sg13g2_sdfrbpq_1 \u_reset_sync/stage1$_DFF_PN0_  (.Q(\u_reset_sync/stage1 ),
    .CLK(core_clk),
    .RESET_B(core_rst_n),
    .SCD(scan_in[0]),
    .D(one),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_reset_sync/stage2$_DFF_PN0_  (.Q(\u_reset_sync/stage2 ),
    .CLK(core_clk),
    .RESET_B(core_rst_n),
    .SCD(\u_reset_sync/stage1 ),
    .D(\u_reset_sync/stage1 ),
    .SCE(scan_en));
 sg13g2_and2_1 load_at_phase_3 (.A(xing_phase[0]),
    .B(xing_phase[1]),
    .X(load));
 sg13g2_slgcp_1 \u_gate/u_cell  (.GATE(load),
    .SCE(scan_en),
    .CLK(core_clk),
    .GCLK(gclk));
 sg13g2_xor2_1 data_toggle_0 (.A(\data[0] ),
    .B(xing_phase[0]),
    .X(\data_next[0] ));
 sg13g2_xor2_1 data_toggle_1 (.A(\data[1] ),
    .B(\data[0] ),
    .X(\data_next[1] ));
 sg13g2_sdfrbpq_1 \data[0]$_DFFE_PN0P_  (.Q(\data[0] ),
    .CLK(gclk),
    .RESET_B(rst_n),
    .SCD(\u_reset_sync/stage2 ),
    .D(\data_next[0] ),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \data[1]$_DFFE_PN0P_  (.Q(\data[1] ),
    .CLK(gclk),
    .RESET_B(rst_n),
    .SCD(\data[0] ),
    .D(\data_next[1] ),
    .SCE(scan_en));
 sg13g2_and2_1 frame_mask_0 (.A(\data[0] ),
    .B(frame_status[0]),
    .X(frame_bits[0]));
 sg13g2_and2_1 frame_mask_1 (.A(\data[1] ),
    .B(frame_status[0]),
    .X(frame_bits[1]));
 sg13g2_sdfrbpq_1 \status[0]$_DFFE_PN0P_  (.Q(frame_status[0]),
    .CLK(gclk),
    .RESET_B(rst_n),
    .SCD(\data[1] ),
    .D(\data[1] ),
    .SCE(scan_en));
 sg13g2_nor2_1 status_next_1 (.A(\data[0] ),
    .B(\data[1] ),
    .Y(\status_next[1] ));
 sg13g2_sdfrbpq_1 \status[1]$_DFFE_PN0P_  (.Q(frame_status[1]),
    .CLK(gclk),
    .RESET_B(rst_n),
    .SCD(frame_status[0]),
    .D(\status_next[1] ),
    .SCE(scan_en));
 sg13g2_xor2_1 ack_toggle (.A(reg_ack),
    .B(reg_req),
    .X(ack_next));
 sg13g2_sdfrbpq_1 \ack$_DFF_PN0_  (.Q(reg_ack),
    .CLK(core_clk),
    .RESET_B(rst_n),
    .SCD(frame_status[1]),
    .D(ack_next),
    .SCE(scan_en));
 assign scan_out[0] = reg_ack;
endmodule
