VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 53 ;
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
  - TAP_0 TAPCELL_ASAP7_75t_R + UNPLACED ;
  - TAP_1 TAPCELL_ASAP7_75t_R + UNPLACED ;
  - u_combine/u_operands/u_ram fakeregfile_128x64 + UNPLACED ;
END COMPONENTS
END DESIGN
