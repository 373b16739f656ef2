module shift_sample (clk,
    ring_clk,
    rst_n,
    ring_rst_n,
    scan_mode,
    scan_en,
    d_in,
    q_out,
    scan_in,
    scan_out);
 input clk;
 input ring_clk;
 input rst_n;
 input ring_rst_n;
 input scan_mode;
 input scan_en;
 input d_in;
 output q_out;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire clknet_0_clk;
 wire clknet_1_0_clk;
 wire clknet_1_1_clk;
 wire clknet_1_1_a;
 wire clknet_1_1_b;
 wire clknet_1_1_c;
 wire gated_clk;
 wire core_rst_n;
 wire ring_rst_n_sync;
 wire net1;
 wire net2;
 wire net3;
 wire net4;
 wire net5;
 wire net6;
 wire net7;
 wire net8;
 wire net9;
 wire \data[0] ;
 wire \data[1] ;
 wire \data[2] ;
 wire \data[3] ;
 wire \entry[0] ;
 wire \u_reset_core.first_stage ;
 wire \u_reset_core.second_stage ;
 wire \u_reset_ring.first_stage ;
 wire \u_reset_ring.second_stage ;
 wire \u_ring.slot[0] ;
 wire \u_ring.slot[1] ;

 sg13g2_buf_8 clkbuf_0_clk (.A(clk),
    .X(clknet_0_clk));
 sg13g2_buf_4 clkbuf_1_0__f_clk (.A(clknet_0_clk),
    .X(clknet_1_0_clk));
 sg13g2_buf_4 clkbuf_1_1__f_clk (.A(clknet_0_clk),
    .X(clknet_1_1_a));
 sg13g2_buf_4 clkbuf_2_1__f_clk (.A(clknet_1_1_a),
    .X(clknet_1_1_b));
 sg13g2_buf_4 clkbuf_3_1__f_clk (.A(clknet_1_1_b),
    .X(clknet_1_1_c));
 sg13g2_buf_4 clkbuf_4_1__f_clk (.A(clknet_1_1_c),
    .X(clknet_1_1_clk));
 sg13g2_slgcp_1 \u_gate.u_cell  (.GATE(net5),
    .SCE(scan_en),
    .CLK(clknet_0_clk),
    .GCLK(gated_clk));
 sg13g2_tiehi \u_reset_core.first_stage$_DFF_PN0__1  (.L_HI(net1));
 sg13g2_tiehi \u_reset_ring.first_stage$_DFF_PN0__2  (.L_HI(net2));
 sg13g2_tiehi \u_ring.slot[0]$_DFF_P__3  (.L_HI(net9));
 sg13g2_sdfrbpq_1 \u_reset_core.first_stage$_DFF_PN0_  (.Q(\u_reset_core.first_stage ),
    .CLK(clknet_1_0_clk),
    .RESET_B(rst_n),
    .SCD(\u_reset_core.second_stage ),
    .D(net1),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_reset_core.second_stage$_DFF_PN0_  (.Q(\u_reset_core.second_stage ),
    .CLK(clknet_1_0_clk),
    .RESET_B(rst_n),
    .SCD(\data[1] ),
    .D(\u_reset_core.first_stage ),
    .SCE(scan_en));
 sg13g2_mux2_1 _10_ (.A0(\u_reset_core.second_stage ),
    .A1(rst_n),
    .S(scan_mode),
    .X(core_rst_n));
 sg13g2_buf_2 fanout3 (.A(core_rst_n),
    .X(net3));
 sg13g2_sdfrbpq_1 \u_reset_ring.first_stage$_DFF_PN0_  (.Q(\u_reset_ring.first_stage ),
    .CLK(ring_clk),
    .RESET_B(ring_rst_n),
    .SCD(\u_reset_ring.second_stage ),
    .D(net2),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_reset_ring.second_stage$_DFF_PN0_  (.Q(\u_reset_ring.second_stage ),
    .CLK(ring_clk),
    .RESET_B(ring_rst_n),
    .SCD(\u_ring.slot[0] ),
    .D(\u_reset_ring.first_stage ),
    .SCE(scan_en));
 sg13g2_mux2_1 _11_ (.A0(\u_reset_ring.second_stage ),
    .A1(ring_rst_n),
    .S(scan_mode),
    .X(ring_rst_n_sync));
 sg13g2_buf_1 input1 (.A(scan_in[0]),
    .X(net4));
 sg13g2_sdfrbpq_1 \data[0]$_DFF_PN0_  (.Q(\data[0] ),
    .CLK(clk),
    .RESET_B(net3),
    .SCD(net4),
    .D(d_in),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \data[1]$_DFF_PN0_  (.Q(\data[1] ),
    .CLK(clknet_1_1_clk),
    .RESET_B(net3),
    .SCD(\data[0] ),
    .D(net6),
    .SCE(scan_en));
 sg13g2_nand2_1 _12_ (.A(\data[0] ),
    .B(\entry[0] ),
    .Y(net6));
 sg13g2_nor2_1 _13_ (.A(\data[1] ),
    .B(\data[3] ),
    .Y(net5));
 sg13g2_sdfrbpq_1 \entry[0]$_DFF_P_  (.Q(\entry[0] ),
    .CLK(gated_clk),
    .RESET_B(net3),
    .SCD(\u_reset_core.first_stage ),
    .D(\data[1] ),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \data[2]$_DFF_PN0_  (.Q(\data[2] ),
    .CLK(clknet_1_1_clk),
    .RESET_B(net3),
    .SCD(\entry[0] ),
    .D(\entry[0] ),
    .SCE(scan_en));
 sg13g2_inv_1 _14_ (.A(\data[2] ),
    .Y(net7));
 sg13g2_dlygate4sd3_1 hold1 (.A(net7),
    .X(net8));
 sg13g2_sdfrbpq_1 \data[3]$_DFF_PN0_  (.Q(\data[3] ),
    .CLK(clk),
    .RESET_B(net3),
    .SCD(net8),
    .D(\data[2] ),
    .SCE(scan_en));
 sg13g2_buf_1 output1 (.A(\data[3] ),
    .X(scan_out[0]));
 sg13g2_sdfrbpq_1 \u_ring.slot[0]$_DFF_P_  (.Q(\u_ring.slot[0] ),
    .CLK(ring_clk),
    .RESET_B(net9),
    .SCD(scan_in[1]),
    .D(d_in),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_ring.slot[1]$_DFF_PN0_  (.Q(\u_ring.slot[1] ),
    .CLK(ring_clk),
    .RESET_B(ring_rst_n_sync),
    .SCD(\u_reset_ring.first_stage ),
    .D(\u_ring.slot[0] ),
    .SCE(scan_en));
 sg13g2_fill_1 FILLER_0_0 ();
 sg13g2_decap_4 FILLER_0_1 ();
 assign q_out = \data[3] ;
 assign scan_out[1] = \u_ring.slot[1] ;
endmodule
