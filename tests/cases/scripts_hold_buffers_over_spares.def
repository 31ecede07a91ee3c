VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 72 ;
  - u_state_reg_0 DFFHQNx1_ASAP7_75t_R + UNPLACED ;
  - u_state_reg_1 DFFHQNx1_ASAP7_75t_R + UNPLACED ;
  - u_state_reg_2 DFFHQNx1_ASAP7_75t_R + UNPLACED ;
  - u_state_reg_3 DFFHQNx1_ASAP7_75t_R + UNPLACED ;
  - u_state_reg_4 DFFHQNx1_ASAP7_75t_R + UNPLACED ;
  - u_state_reg_5 DFFHQNx1_ASAP7_75t_R + UNPLACED ;
  - u_state_reg_6 DFFHQNx1_ASAP7_75t_R + UNPLACED ;
  - u_state_reg_7 DFFHQNx1_ASAP7_75t_R + UNPLACED ;
  - u_state_reg_8 DFFHQNx1_ASAP7_75t_R + UNPLACED ;
  - u_state_reg_9 DFFHQNx1_ASAP7_75t_R + UNPLACED ;
  - u_state_reg_10 DFFHQNx1_ASAP7_75t_R + UNPLACED ;
  - u_state_reg_11 DFFHQNx1_ASAP7_75t_R + UNPLACED ;
  - u_state_reg_12 DFFHQNx1_ASAP7_75t_R + UNPLACED ;
  - u_state_reg_13 DFFHQNx1_ASAP7_75t_R + UNPLACED ;
  - u_state_reg_14 DFFHQNx1_ASAP7_75t_R + UNPLACED ;
  - u_state_reg_15 DFFHQNx1_ASAP7_75t_R + UNPLACED ;
  - u_state_reg_16 DFFHQNx1_ASAP7_75t_R + UNPLACED ;
  - u_state_reg_17 DFFHQNx1_ASAP7_75t_R + UNPLACED ;
  - u_state_reg_18 DFFHQNx1_ASAP7_75t_R + UNPLACED ;
  - u_state_reg_19 DFFHQNx1_ASAP7_75t_R + UNPLACED ;
  - _100_ INVx1_ASAP7_75t_R + UNPLACED ;
  - _101_ INVx1_ASAP7_75t_R + UNPLACED ;
  - _102_ INVx1_ASAP7_75t_R + UNPLACED ;
  - _103_ INVx1_ASAP7_75t_R + UNPLACED ;
  - _104_ INVx1_ASAP7_75t_R + UNPLACED ;
  - _105_ INVx1_ASAP7_75t_R + UNPLACED ;
  - _106_ INVx1_ASAP7_75t_R + UNPLACED ;
  - _107_ INVx1_ASAP7_75t_R + UNPLACED ;
  - _108_ INVx1_ASAP7_75t_R + UNPLACED ;
  - _109_ INVx1_ASAP7_75t_R + UNPLACED ;
  - _110_ INVx1_ASAP7_75t_R + UNPLACED ;
  - _111_ INVx1_ASAP7_75t_R + UNPLACED ;
  - _112_ INVx1_ASAP7_75t_R + UNPLACED ;
  - _113_ INVx1_ASAP7_75t_R + UNPLACED ;
  - _114_ INVx1_ASAP7_75t_R + UNPLACED ;
  - _115_ INVx1_ASAP7_75t_R + UNPLACED ;
  - _116_ INVx1_ASAP7_75t_R + UNPLACED ;
  - _117_ INVx1_ASAP7_75t_R + UNPLACED ;
  - _118_ INVx1_ASAP7_75t_R + UNPLACED ;
  - hold_state_reg INVx1_ASAP7_75t_R + UNPLACED ;
  - rebuffer3 BUFx2_ASAP7_75t_R + UNPLACED ;
  - hold1 BUFx2_ASAP7_75t_R + UNPLACED ;
  - hold2 BUFx2_ASAP7_75t_R + UNPLACED ;
  - hold3 BUFx2_ASAP7_75t_R + UNPLACED ;
  - hold4 BUFx2_ASAP7_75t_R + UNPLACED ;
  - hold5 BUFx2_ASAP7_75t_R + UNPLACED ;
  - hold6 BUFx2_ASAP7_75t_R + UNPLACED ;
  - hold7 BUFx2_ASAP7_75t_R + UNPLACED ;
  - hold8 BUFx2_ASAP7_75t_R + UNPLACED ;
  - u_combine/hold9 BUFx2_ASAP7_75t_R + UNPLACED ;
  - hold10 BUFx2_ASAP7_75t_R + UNPLACED ;
  - u_lookup/hold11 BUFx2_ASAP7_75t_R + UNPLACED ;
  - TAP_0 TAPCELL_ASAP7_75t_R + UNPLACED ;
  - TAP_1 TAPCELL_ASAP7_75t_R + UNPLACED ;
  - u_combine/u_operands/u_ram fakeregfile_128x64 + UNPLACED ;
  - spare_0_inv_0 INVx2_ASAP7_75t_L + UNPLACED ;
  - spare_0_inv_1 INVx2_ASAP7_75t_L + UNPLACED ;
  - spare_0_inv_strong_0 INVx4_ASAP7_75t_L + UNPLACED ;
  - spare_0_buf_0 BUFx4_ASAP7_75t_L + UNPLACED ;
  - spare_0_nand2_0 NAND2x1_ASAP7_75t_L + UNPLACED ;
  - spare_0_nand2_1 NAND2x1_ASAP7_75t_L + UNPLACED ;
  - spare_0_nor2_0 NOR2x1_ASAP7_75t_L + UNPLACED ;
  - spare_0_nor2_1 NOR2x1_ASAP7_75t_L + UNPLACED ;
  - spare_0_and2_0 AND2x2_ASAP7_75t_L + UNPLACED ;
  - spare_0_or2_0 OR2x2_ASAP7_75t_L + UNPLACED ;
  - spare_0_xor2_0 XOR2x2_ASAP7_75t_L + UNPLACED ;
  - spare_0_aoi22_0 AOI22x1_ASAP7_75t_L + UNPLACED ;
  - spare_0_oai22_0 OAI22x1_ASAP7_75t_L + UNPLACED ;
  - spare_0_flop_0 SDFHx1_ASAP7_75t_L + UNPLACED ;
  - spare_0_flop_1 SDFHx1_ASAP7_75t_L + UNPLACED ;
  - spare_0_tie_low TIELOx1_ASAP7_75t_L + UNPLACED ;
  - spare_0_tie_high TIEHIx1_ASAP7_75t_L + UNPLACED ;
END COMPONENTS
NETS 2 ;
  - spare_0_low ( spare_0_tie_low L ) ( spare_0_inv_0 A ) ( spare_0_inv_1 A ) ( spare_0_inv_strong_0 A ) ( spare_0_buf_0 A ) ( spare_0_nand2_0 A ) ( spare_0_nand2_0 B ) ( spare_0_nand2_1 A ) ( spare_0_nand2_1 B ) ( spare_0_nor2_0 A ) ( spare_0_nor2_0 B ) ( spare_0_nor2_1 A ) ( spare_0_nor2_1 B ) ( spare_0_and2_0 A ) ( spare_0_and2_0 B ) ( spare_0_or2_0 A ) ( spare_0_or2_0 B ) ( spare_0_xor2_0 A ) ( spare_0_xor2_0 B ) ( spare_0_aoi22_0 A1 ) ( spare_0_aoi22_0 A2 ) ( spare_0_aoi22_0 B1 ) ( spare_0_aoi22_0 B2 ) ( spare_0_oai22_0 A1 ) ( spare_0_oai22_0 A2 ) ( spare_0_oai22_0 B1 ) ( spare_0_oai22_0 B2 ) ( spare_0_flop_0 D ) ( spare_0_flop_0 SE ) ( spare_0_flop_0 SI ) ( spare_0_flop_1 D ) ( spare_0_flop_1 SE ) ( spare_0_flop_1 SI ) + USE SIGNAL ;
  - core_clk ( u_state_reg_0 CLK ) ( spare_0_flop_0 CLK ) ( spare_0_flop_1 CLK ) + USE CLOCK ;
END NETS
END DESIGN
