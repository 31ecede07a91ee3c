module acu_slice (core_clk,
    core_rst_n,
    mem_clk,
    mem_rst_n,
    scan_en,
    slice_index,
    stat_busy,
    scan_in,
    scan_out);
 input core_clk;
 input core_rst_n;
 input mem_clk;
 input mem_rst_n;
 input scan_en;
 input [2:0] slice_index;
 output stat_busy;
 input [2:0] scan_in;
 output [2:0] scan_out;

 wire spare_0_low;
 wire spare_1_low;
 wire \u_mem.read_data[0] ;
 wire \u_mem.read_data[1] ;
 wire _000_;
 wire _001_;
 wire _002_;
 wire _003_;
 wire _004_;
 wire _005_;
 wire _007_;
 wire _010_;
 wire _011_;
 wire _012_;
 wire _013_;
 wire _014_;
 wire _015_;
 wire _020_;
 wire _021_;
 wire _022_;
 wire _r00_;
 wire _r01_;
 wire _r02_;
 wire _r03_;
 wire _r04_;
 wire _r05_;
 wire _r06_;
 wire _r07_;
 wire _r08_;
 wire _r09_;
 wire _r10_;
 wire _r11_;
 wire _r12_;
 wire _r13_;
 wire _r14_;
 wire _r15_;
 wire _r16_;
 wire _r17_;
 wire _r18_;
 wire _r19_;
 wire _r20_;
 wire _r21_;
 wire _r22_;
 wire _r23_;
 wire _r24_;
 wire _r25_;
 wire _r26_;
 wire _r27_;
 wire _r28_;
 wire _r29_;
 wire _r30_;
 wire _r31_;
 wire _r32_;
 wire _r33_;
 wire _r34_;
 wire _r35_;
 wire _r36_;
 wire _r37_;
 wire _r38_;
 wire _r39_;
 wire _r40_;
 wire _r41_;
 wire _r42_;
 wire _r43_;
 wire clknet_0_core_gclk;
 wire clknet_1_core_gclk;
 wire clknet_2_core_gclk;
 wire clknet_3_core_gclk;
 wire clknet_4_core_gclk;
 wire clknet_5_core_gclk;
 wire clknet_6_core_gclk;
 wire clknet_7_core_gclk;
 wire core_gclk;
 wire gate_enable;
 wire net1;
 wire net4;
 wire one;
 wire zero;

 BUFx2_ASAP7_75t_L input1 (.A(scan_in[0]),
    .Y(net1));
 AND2x2_ASAP7_75t_R _100_ (.A(_002_),
    .B(core_rst_n),
    .Y(_003_));
 SDFHx1_ASAP7_75t_L \u_core.state$_DFF_P_  (.CLK(core_clk),
    .D(_003_),
    .QN(_000_),
    .SE(scan_en),
    .SI(net1));
 NOR2x1_ASAP7_75t_R _101_ (.A(_000_),
    .B(_002_),
    .Y(_004_));
 SDFHx1_ASAP7_75t_L \u_core.count[0]$_SDFF_PP0_  (.CLK(core_clk),
    .D(_004_),
    .QN(_001_),
    .SE(scan_en),
    .SI(_000_));
 XOR2x2_ASAP7_75t_R _103_ (.A(_000_),
    .B(_001_),
    .Y(_005_));
 SDFHx1_ASAP7_75t_L \u_core.count[1]$_SDFF_PP0_  (.CLK(core_clk),
    .D(_005_),
    .QN(_002_),
    .SE(scan_en),
    .SI(_001_));
 INVx1_ASAP7_75t_R _104_ (.A(_002_),
    .Y(_007_));
 BUFx2_ASAP7_75t_L output1 (.A(_002_),
    .Y(net4));
 BUFx2_ASAP7_75t_L output4 (.A(net4),
    .Y(scan_out[0]));
 ICGx1_ASAP7_75t_R \u_clock_gate.u_cell  (.ENA(gate_enable),
    .GCLK(core_gclk),
    .SE(scan_en),
    .CLK(core_clk));
 OR2x2_ASAP7_75t_R _110_ (.A(_007_),
    .B(_013_),
    .Y(gate_enable));
 SDFHx1_ASAP7_75t_L \u_core.busy$_DFF_P_  (.CLK(core_gclk),
    .D(gate_enable),
    .QN(_010_),
    .SE(scan_en),
    .SI(scan_in[1]));
 INVx1_ASAP7_75t_R _111_ (.A(_010_),
    .Y(_011_));
 BUFx2_ASAP7_75t_R clkbuf_0_core_gclk (.A(core_gclk),
    .Y(clknet_0_core_gclk));
 BUFx2_ASAP7_75t_R clkbuf_1_core_gclk (.A(clknet_0_core_gclk),
    .Y(clknet_1_core_gclk));
 BUFx2_ASAP7_75t_R clkbuf_2_core_gclk (.A(clknet_1_core_gclk),
    .Y(clknet_2_core_gclk));
 BUFx2_ASAP7_75t_R clkbuf_3_core_gclk (.A(clknet_2_core_gclk),
    .Y(clknet_3_core_gclk));
 BUFx2_ASAP7_75t_R clkbuf_4_core_gclk (.A(clknet_3_core_gclk),
    .Y(clknet_4_core_gclk));
 BUFx2_ASAP7_75t_R clkbuf_5_core_gclk (.A(clknet_4_core_gclk),
    .Y(clknet_5_core_gclk));
 BUFx2_ASAP7_75t_R clkbuf_6_core_gclk (.A(clknet_5_core_gclk),
    .Y(clknet_6_core_gclk));
 BUFx2_ASAP7_75t_R clkbuf_7_core_gclk (.A(clknet_6_core_gclk),
    .Y(clknet_7_core_gclk));
 SDFHx1_ASAP7_75t_L \u_core.held$_DFF_P_  (.CLK(clknet_7_core_gclk),
    .D(_010_),
    .QN(_012_),
    .SE(scan_en),
    .SI(_011_));
 AO21x1_ASAP7_75t_R _113_ (.A1(_012_),
    .A2(_010_),
    .B(_000_),
    .Y(_014_));
 SDFHx1_ASAP7_75t_L \u_core.pending$_DFF_P_  (.CLK(core_clk),
    .D(_014_),
    .QN(_013_),
    .SE(scan_en),
    .SI(_012_));
 SDFHx1_ASAP7_75t_L \u_core.busy_out$_DFF_P_  (.CLK(core_gclk),
    .D(_013_),
    .QN(_015_),
    .SE(scan_en),
    .SI(_013_));
 INVx2_ASAP7_75t_SL output2 (.A(_015_),
    .Y(stat_busy));
 BUFx3_ASAP7_75t_L output5 (.A(_015_),
    .Y(scan_out[1]));
 TIELOx1_ASAP7_75t_L tie_zero (.L(zero));
 TIEHIx1_ASAP7_75t_L tie_one (.H(one));
 SDFHx1_ASAP7_75t_L \u_mem.down$_DFF_P_  (.CLK(mem_clk),
    .D(\u_mem.read_data[0] ),
    .QN(_020_),
    .SE(scan_en),
    .SI(scan_in[2]));
 NAND2x1_ASAP7_75t_R _120_ (.A(_020_),
    .B(mem_rst_n),
    .Y(_021_));
 SDFHx1_ASAP7_75t_L \u_mem.up$_DFF_P_  (.CLK(mem_clk),
    .D(_021_),
    .QN(_022_),
    .SE(scan_en),
    .SI(_020_));
 BUFx4f_ASAP7_75t_R output6 (.A(_022_),
    .Y(scan_out[2]));
 fakeregfile_32x46 \u_mem.u_file  (.rclk(mem_clk),
    .ren_in(one),
    .raddr_in({_020_,
    _022_,
    zero,
    one,
    zero}),
    .rdata_out({\u_mem.read_data[1] ,
    \u_mem.read_data[0] ,
    _r00_,
    _r01_,
    _r02_,
    _r03_,
    _r04_,
    _r05_,
    _r06_,
    _r07_,
    _r08_,
    _r09_,
    _r10_,
    _r11_,
    _r12_,
    _r13_,
    _r14_,
    _r15_,
    _r16_,
    _r17_,
    _r18_,
    _r19_,
    _r20_,
    _r21_,
    _r22_,
    _r23_,
    _r24_,
    _r25_,
    _r26_,
    _r27_,
    _r28_,
    _r29_,
    _r30_,
    _r31_,
    _r32_,
    _r33_,
    _r34_,
    _r35_,
    _r36_,
    _r37_,
    _r38_,
    _r39_,
    _r40_,
    _r41_,
    _r42_,
    _r43_}),
    .wclk(mem_clk),
    .wen_in(_020_),
    .waddr_in({zero,
    one,
    zero,
    _022_,
    _020_}),
    .wdata_in({_022_,
    _020_,
    zero,
    zero,
    zero,
    zero,
    zero,
    zero,
    zero,
    zero,
    zero,
    zero,
    zero,
    zero,
    zero,
    zero,
    zero,
    zero,
    zero,
    zero,
    zero,
    zero,
    zero,
    zero,
    zero,
    zero,
    zero,
    zero,
    zero,
    zero,
    zero,
    zero,
    zero,
    zero,
    zero,
    zero,
    zero,
    zero,
    zero,
    zero,
    zero,
    zero,
    zero,
    zero,
    zero,
    zero}),
    .wmask_in({one,
    one,
    one,
    one,
    one,
    one,
    one,
    one,
    one,
    one,
    one,
    one,
    one,
    one,
    one,
    one,
    one,
    one,
    one,
    one,
    one,
    one,
    one,
    one,
    one,
    one,
    one,
    one,
    one,
    one,
    one,
    one,
    one,
    one,
    one,
    one,
    one,
    one,
    one,
    one,
    one,
    one,
    one,
    one,
    one,
    one}));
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
 SDFHx1_ASAP7_75t_L spare_0_flop_0 (.CLK(clknet_7_core_gclk), .D(_003_), .SE(spare_0_low), .SI(spare_0_low));
 SDFHx1_ASAP7_75t_L spare_0_flop_1 (.CLK(clknet_7_core_gclk), .D(spare_0_low), .SE(spare_0_low), .SI(spare_0_low));
 TIELOx1_ASAP7_75t_L spare_0_tie_low (.L(spare_0_low));
 TIEHIx1_ASAP7_75t_L spare_0_tie_high ();
 INVx2_ASAP7_75t_L spare_1_inv_0 (.A(spare_1_low));
 INVx2_ASAP7_75t_L spare_1_inv_1 (.A(spare_1_low));
 INVx4_ASAP7_75t_L spare_1_inv_strong_0 (.A(spare_1_low));
 BUFx4_ASAP7_75t_L spare_1_buf_0 (.A(spare_1_low));
 NAND2x1_ASAP7_75t_L spare_1_nand2_0 (.A(spare_1_low), .B(spare_1_low));
 NAND2x1_ASAP7_75t_L spare_1_nand2_1 (.A(spare_1_low), .B(spare_1_low));
 NOR2x1_ASAP7_75t_L spare_1_nor2_0 (.A(spare_1_low), .B(spare_1_low));
 NOR2x1_ASAP7_75t_L spare_1_nor2_1 (.A(spare_1_low), .B(spare_1_low));
 AND2x2_ASAP7_75t_L spare_1_and2_0 (.A(spare_1_low), .B(spare_1_low));
 OR2x2_ASAP7_75t_L spare_1_or2_0 (.A(spare_1_low), .B(spare_1_low));
 XOR2x2_ASAP7_75t_L spare_1_xor2_0 (.A(spare_1_low), .B(spare_1_low));
 AOI22x1_ASAP7_75t_L spare_1_aoi22_0 (.A1(spare_1_low), .A2(spare_1_low), .B1(spare_1_low), .B2(spare_1_low));
 OAI22x1_ASAP7_75t_L spare_1_oai22_0 (.A1(spare_1_low), .A2(spare_1_low), .B1(spare_1_low), .B2(spare_1_low));
 SDFHx1_ASAP7_75t_L spare_1_flop_0 (.CLK(mem_clk), .D(spare_1_low), .SE(spare_1_low), .SI(spare_1_low));
 SDFHx1_ASAP7_75t_L spare_1_flop_1 (.CLK(mem_clk), .D(spare_1_low), .SE(spare_1_low), .SI(spare_1_low));
 TIELOx1_ASAP7_75t_L spare_1_tie_low (.L(spare_1_low));
 TIEHIx1_ASAP7_75t_L spare_1_tie_high ();
endmodule
