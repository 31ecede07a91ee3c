module acu (core_clk,
    reg_clk,
    mem0_clk,
    mem1_clk,
    mem2_clk,
    mem3_clk,
    mem4_clk,
    mem5_clk,
    mem6_clk,
    mem7_clk,
    core_rst_n,
    mem_rst_n,
    reg_rst_n,
    scan_en,
    scan_in,
    scan_out);
 input core_clk;
 input reg_clk;
 input mem0_clk;
 input mem1_clk;
 input mem2_clk;
 input mem3_clk;
 input mem4_clk;
 input mem5_clk;
 input mem6_clk;
 input mem7_clk;
 input core_rst_n;
 input mem_rst_n;
 input reg_rst_n;
 input scan_en;
 input [26:0] scan_in;
 output [26:0] scan_out;

 wire spare_0_low;
 wire \slice_busy[0] ;
 wire net100;
 wire net200;
 wire \u_slice0_index ;
 wire \slice_busy[1] ;
 wire net101;
 wire net201;
 wire \u_slice1_index ;
 wire \slice_busy[2] ;
 wire net102;
 wire net202;
 wire \u_slice2_index ;
 wire \slice_busy[3] ;
 wire net103;
 wire net203;
 wire \u_slice3_index ;
 wire \slice_busy[4] ;
 wire net104;
 wire net204;
 wire \u_slice4_index ;
 wire \slice_busy[5] ;
 wire net105;
 wire net205;
 wire \u_slice5_index ;
 wire \slice_busy[6] ;
 wire net106;
 wire net206;
 wire \u_slice6_index ;
 wire \slice_busy[7] ;
 wire net107;
 wire net207;
 wire \u_slice7_index ;
 wire _000_;
 wire _001_;
 wire _002_;
 wire _003_;
 wire _004_;
 wire _005_;
 wire _006_;
 wire clknet_0_core_clk;

 BUFx2_ASAP7_75t_L input100 (.A(scan_in[0]),
    .Y(net100));
 BUFx2_ASAP7_75t_L output200 (.A(net200),
    .Y(scan_out[2]));
 TIELOx1_ASAP7_75t_L tie0 (.L(\u_slice0_index ));
 acu_slice u_slice0 (.core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .mem_clk(mem0_clk),
    .mem_rst_n(mem_rst_n),
    .scan_en(scan_en),
    .scan_in({scan_in[2],
    scan_in[1],
    net100}),
    .scan_out({net200,
    scan_out[1],
    scan_out[0]}),
    .slice_index({\u_slice0_index ,
    \u_slice0_index ,
    \u_slice0_index }),
    .stat_busy(\slice_busy[0] ));
 BUFx2_ASAP7_75t_L input101 (.A(scan_in[3]),
    .Y(net101));
 BUFx2_ASAP7_75t_L output201 (.A(net201),
    .Y(scan_out[5]));
 TIELOx1_ASAP7_75t_L tie1 (.L(\u_slice1_index ));
 acu_slice u_slice1 (.core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .mem_clk(mem1_clk),
    .mem_rst_n(mem_rst_n),
    .scan_en(scan_en),
    .scan_in({scan_in[5],
    scan_in[4],
    net101}),
    .scan_out({net201,
    scan_out[4],
    scan_out[3]}),
    .slice_index({\u_slice1_index ,
    \u_slice1_index ,
    \u_slice1_index }),
    .stat_busy(\slice_busy[1] ));
 BUFx2_ASAP7_75t_L input102 (.A(scan_in[6]),
    .Y(net102));
 BUFx2_ASAP7_75t_L output202 (.A(net202),
    .Y(scan_out[8]));
 TIELOx1_ASAP7_75t_L tie2 (.L(\u_slice2_index ));
 acu_slice u_slice2 (.core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .mem_clk(mem2_clk),
    .mem_rst_n(mem_rst_n),
    .scan_en(scan_en),
    .scan_in({scan_in[8],
    scan_in[7],
    net102}),
    .scan_out({net202,
    scan_out[7],
    scan_out[6]}),
    .slice_index({\u_slice2_index ,
    \u_slice2_index ,
    \u_slice2_index }),
    .stat_busy(\slice_busy[2] ));
 BUFx2_ASAP7_75t_L input103 (.A(scan_in[9]),
    .Y(net103));
 BUFx2_ASAP7_75t_L output203 (.A(net203),
    .Y(scan_out[11]));
 TIELOx1_ASAP7_75t_L tie3 (.L(\u_slice3_index ));
 acu_slice u_slice3 (.core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .mem_clk(mem3_clk),
    .mem_rst_n(mem_rst_n),
    .scan_en(scan_en),
    .scan_in({scan_in[11],
    scan_in[10],
    net103}),
    .scan_out({net203,
    scan_out[10],
    scan_out[9]}),
    .slice_index({\u_slice3_index ,
    \u_slice3_index ,
    \u_slice3_index }),
    .stat_busy(\slice_busy[3] ));
 BUFx2_ASAP7_75t_L input104 (.A(scan_in[12]),
    .Y(net104));
 BUFx2_ASAP7_75t_L output204 (.A(net204),
    .Y(scan_out[14]));
 TIELOx1_ASAP7_75t_L tie4 (.L(\u_slice4_index ));
 acu_slice u_slice4 (.core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .mem_clk(mem4_clk),
    .mem_rst_n(mem_rst_n),
    .scan_en(scan_en),
    .scan_in({scan_in[14],
    scan_in[13],
    net104}),
    .scan_out({net204,
    scan_out[13],
    scan_out[12]}),
    .slice_index({\u_slice4_index ,
    \u_slice4_index ,
    \u_slice4_index }),
    .stat_busy(\slice_busy[4] ));
 BUFx2_ASAP7_75t_L input105 (.A(scan_in[15]),
    .Y(net105));
 BUFx2_ASAP7_75t_L output205 (.A(net205),
    .Y(scan_out[17]));
 TIELOx1_ASAP7_75t_L tie5 (.L(\u_slice5_index ));
 acu_slice u_slice5 (.core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .mem_clk(mem5_clk),
    .mem_rst_n(mem_rst_n),
    .scan_en(scan_en),
    .scan_in({scan_in[17],
    scan_in[16],
    net105}),
    .scan_out({net205,
    scan_out[16],
    scan_out[15]}),
    .slice_index({\u_slice5_index ,
    \u_slice5_index ,
    \u_slice5_index }),
    .stat_busy(\slice_busy[5] ));
 BUFx2_ASAP7_75t_L input106 (.A(scan_in[18]),
    .Y(net106));
 BUFx2_ASAP7_75t_L output206 (.A(net206),
    .Y(scan_out[20]));
 TIELOx1_ASAP7_75t_L tie6 (.L(\u_slice6_index ));
 acu_slice u_slice6 (.core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .mem_clk(mem6_clk),
    .mem_rst_n(mem_rst_n),
    .scan_en(scan_en),
    .scan_in({scan_in[20],
    scan_in[19],
    net106}),
    .scan_out({net206,
    scan_out[19],
    scan_out[18]}),
    .slice_index({\u_slice6_index ,
    \u_slice6_index ,
    \u_slice6_index }),
    .stat_busy(\slice_busy[6] ));
 BUFx2_ASAP7_75t_L input107 (.A(scan_in[21]),
    .Y(net107));
 BUFx2_ASAP7_75t_L output207 (.A(net207),
    .Y(scan_out[23]));
 TIELOx1_ASAP7_75t_L tie7 (.L(\u_slice7_index ));
 acu_slice u_slice7 (.core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .mem_clk(mem7_clk),
    .mem_rst_n(mem_rst_n),
    .scan_en(scan_en),
    .scan_in({scan_in[23],
    scan_in[22],
    net107}),
    .scan_out({net207,
    scan_out[22],
    scan_out[21]}),
    .slice_index({\u_slice7_index ,
    \u_slice7_index ,
    \u_slice7_index }),
    .stat_busy(\slice_busy[7] ));
 BUFx16f_ASAP7_75t_SL clkbuf_0_core_clk (.A(core_clk),
    .Y(clknet_0_core_clk));
 SDFHx1_ASAP7_75t_L \u_ingress.valid$_DFF_P_  (.CLK(clknet_0_core_clk),
    .D(\slice_busy[0] ),
    .QN(_000_),
    .SE(scan_en),
    .SI(scan_in[24]));
 SDFHx1_ASAP7_75t_L \u_ingress.ready$_DFF_P_  (.CLK(core_clk),
    .D(_000_),
    .QN(_001_),
    .SE(scan_en),
    .SI(_000_));
 BUFx2_ASAP7_75t_L output24 (.A(_001_),
    .Y(scan_out[24]));
 AND2x2_ASAP7_75t_R _100_ (.A(\slice_busy[7] ),
    .B(core_rst_n),
    .Y(_002_));
 SDFHx1_ASAP7_75t_L \u_collector.valid$_DFF_P_  (.CLK(clknet_0_core_clk),
    .D(_002_),
    .QN(_003_),
    .SE(scan_en),
    .SI(scan_in[25]));
 INVx1_ASAP7_75t_R _101_ (.A(_003_),
    .Y(scan_out[25]));
 SDFHx1_ASAP7_75t_L \u_csr.request$_DFF_P_  (.CLK(reg_clk),
    .D(reg_rst_n),
    .QN(_004_),
    .SE(scan_en),
    .SI(scan_in[26]));
 SDFHx1_ASAP7_75t_L \u_csr.acknowledge$_DFF_P_  (.CLK(reg_clk),
    .D(_004_),
    .QN(_005_),
    .SE(scan_en),
    .SI(_004_));
 SDFHx1_ASAP7_75t_L \u_csr.held$_DFF_P_  (.CLK(reg_clk),
    .D(_005_),
    .QN(_006_),
    .SE(scan_en),
    .SI(_005_));
 BUFx2_ASAP7_75t_L output26 (.A(_006_),
    .Y(scan_out[26]));
 INVx2_ASAP7_75t_L spare_0_inv_0 (.A(spare_0_low));
 INVx2_ASAP7_75t_L spare_0_inv_1 (.A(spare_0_low));
 INVx4_ASAP7_75t_L spare_0_inv_strong_0 (.A(spare_0_low));
 BUFx4_ASAP7_75t_L spare_0_buf_0 (.A(spare_0_low));
 NAND2x1_ASAP7_75t_L spare_0_nand2_0 (.A(spare_0_low), .B(spare_0_low));
 NAND2x1_ASAP7_75t_L spare_0_nand2_1 (.A(spare_0_low), .B(spare_0_low));
 NOR2x1_ASAP7_75t_L spare_0_nor2_0 (.A(spare_0_low), .B(spare_0_low));
 NOR2x1_ASAP7_75t_L spare_0_nor2_1 (.A(spare_0_low), .B(spare_0_low));
 AND2x2_ASAP7_75t_L spare_0_and2_0 (.A(spare_0_low), .B(spare_0_low));
 OR2x2_ASAP7_75t_L spare_0_or2_0 (.A(spare_0_low), .B(spare_0_low));
 XOR2x2_ASAP7_75t_L spare_0_xor2_0 (.A(spare_0_low), .B(spare_0_low));
 AOI22x1_ASAP7_75t_L spare_0_aoi22_0 (.A1(spare_0_low), .A2(spare_0_low), .B1(spare_0_low), .B2(spare_0_low));
 OAI22x1_ASAP7_75t_L spare_0_oai22_0 (.A1(spare_0_low), .A2(spare_0_low), .B1(spare_0_low), .B2(spare_0_low));
 SDFHx1_ASAP7_75t_L spare_0_flop_0 (.CLK(core_clk), .D(spare_0_low), .SE(spare_0_low), .SI(spare_0_low));
 SDFHx1_ASAP7_75t_L spare_0_flop_1 (.CLK(core_clk), .D(spare_0_low), .SE(spare_0_low), .SI(spare_0_low));
 TIELOx1_ASAP7_75t_L spare_0_tie_low (.L(spare_0_low));
 TIEHIx1_ASAP7_75t_L spare_0_tie_high ();
endmodule
