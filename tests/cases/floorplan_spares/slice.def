VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN acu_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5616 7560 ) ;
ROW ROW_0 asap7sc7p5t 108 540 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 108 810 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 108 1080 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 108 1350 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 108 1620 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 108 1890 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 108 2160 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 108 2430 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 108 2700 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 108 2970 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 108 3240 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 108 3510 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 108 3780 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 108 4050 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 108 4320 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 108 4590 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 108 4860 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 108 5130 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 108 5400 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 108 5670 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 108 5940 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 108 6210 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 108 6480 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 108 6750 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 67 ;
    - first SDFHx1_ASAP7_75t_L + PLACED ( 108 540 ) N ;
    - second SDFHx1_ASAP7_75t_L + PLACED ( 1458 540 ) N ;
    - third SDFHx1_ASAP7_75t_L + PLACED ( 2808 540 ) N ;
    - memory SDFHx1_ASAP7_75t_L + PLACED ( 108 6480 ) N ;
    - spare_0_inv_0 INVx2_ASAP7_75t_L + PLACED ( 108 1080 ) N ;
    - spare_0_inv_1 INVx2_ASAP7_75t_L + PLACED ( 324 1080 ) N ;
    - spare_0_inv_strong_0 INVx4_ASAP7_75t_L + PLACED ( 540 1080 ) N ;
    - spare_0_buf_0 BUFx4_ASAP7_75t_L + PLACED ( 864 1080 ) N ;
    - spare_0_nand2_0 NAND2x1_ASAP7_75t_L + PLACED ( 1242 1080 ) N ;
    - spare_0_nand2_1 NAND2x1_ASAP7_75t_L + PLACED ( 1566 1080 ) N ;
    - spare_0_nor2_0 NOR2x1_ASAP7_75t_L + PLACED ( 1890 1080 ) N ;
    - spare_0_nor2_1 NOR2x1_ASAP7_75t_L + PLACED ( 2214 1080 ) N ;
    - spare_0_and2_0 AND2x2_ASAP7_75t_L + PLACED ( 2538 1080 ) N ;
    - spare_0_or2_0 OR2x2_ASAP7_75t_L + PLACED ( 2862 1080 ) N ;
    - spare_0_xor2_0 XOR2x2_ASAP7_75t_L + PLACED ( 3186 1080 ) N ;
    - spare_0_aoi22_0 AOI22x1_ASAP7_75t_L + PLACED ( 3780 1080 ) N ;
    - spare_0_oai22_0 OAI22x1_ASAP7_75t_L + PLACED ( 4320 1080 ) N ;
    - spare_0_flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 108 1350 ) FS ;
    - spare_0_flop_1 SDFHx1_ASAP7_75t_L + PLACED ( 1458 1350 ) FS ;
    - spare_0_tie_low TIELOx1_ASAP7_75t_L + PLACED ( 2808 1350 ) FS ;
    - spare_0_tie_high TIEHIx1_ASAP7_75t_L + PLACED ( 2970 1350 ) FS ;
    - spare_1_inv_0 INVx2_ASAP7_75t_L + PLACED ( 108 5940 ) N ;
    - spare_1_inv_1 INVx2_ASAP7_75t_L + PLACED ( 324 5940 ) N ;
    - spare_1_inv_strong_0 INVx4_ASAP7_75t_L + PLACED ( 540 5940 ) N ;
    - spare_1_buf_0 BUFx4_ASAP7_75t_L + PLACED ( 864 5940 ) N ;
    - spare_1_nand2_0 NAND2x1_ASAP7_75t_L + PLACED ( 1242 5940 ) N ;
    - spare_1_nand2_1 NAND2x1_ASAP7_75t_L + PLACED ( 1566 5940 ) N ;
    - spare_1_nor2_0 NOR2x1_ASAP7_75t_L + PLACED ( 1890 5940 ) N ;
    - spare_1_nor2_1 NOR2x1_ASAP7_75t_L + PLACED ( 2214 5940 ) N ;
    - spare_1_and2_0 AND2x2_ASAP7_75t_L + PLACED ( 2538 5940 ) N ;
    - spare_1_or2_0 OR2x2_ASAP7_75t_L + PLACED ( 2862 5940 ) N ;
    - spare_1_xor2_0 XOR2x2_ASAP7_75t_L + PLACED ( 3186 5940 ) N ;
    - spare_1_aoi22_0 AOI22x1_ASAP7_75t_L + PLACED ( 3780 5940 ) N ;
    - spare_1_oai22_0 OAI22x1_ASAP7_75t_L + PLACED ( 4320 5940 ) N ;
    - spare_1_flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 108 6210 ) FS ;
    - spare_1_flop_1 SDFHx1_ASAP7_75t_L + PLACED ( 1458 6210 ) FS ;
    - spare_1_tie_low TIELOx1_ASAP7_75t_L + PLACED ( 2808 6210 ) FS ;
    - spare_1_tie_high TIEHIx1_ASAP7_75t_L + PLACED ( 2970 6210 ) FS ;
    - _100_ CKINVDCx20_ASAP7_75t_R + PLACED ( 108 1620 ) N ;
    - _101_ CKINVDCx20_ASAP7_75t_R + PLACED ( 2160 1620 ) N ;
    - _102_ CKINVDCx20_ASAP7_75t_R + PLACED ( 108 1890 ) FS ;
    - _103_ CKINVDCx20_ASAP7_75t_R + PLACED ( 2160 1890 ) FS ;
    - _104_ CKINVDCx20_ASAP7_75t_R + PLACED ( 108 2160 ) N ;
    - _105_ CKINVDCx20_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
    - _106_ CKINVDCx20_ASAP7_75t_R + PLACED ( 108 2430 ) FS ;
    - _107_ CKINVDCx20_ASAP7_75t_R + PLACED ( 2160 2430 ) FS ;
    - _108_ CKINVDCx20_ASAP7_75t_R + PLACED ( 108 2700 ) N ;
    - _109_ CKINVDCx20_ASAP7_75t_R + PLACED ( 2160 2700 ) N ;
    - _110_ CKINVDCx20_ASAP7_75t_R + PLACED ( 108 2970 ) FS ;
    - _111_ CKINVDCx20_ASAP7_75t_R + PLACED ( 2160 2970 ) FS ;
    - _112_ CKINVDCx20_ASAP7_75t_R + PLACED ( 108 3240 ) N ;
    - _113_ CKINVDCx20_ASAP7_75t_R + PLACED ( 2160 3240 ) N ;
    - _114_ CKINVDCx20_ASAP7_75t_R + PLACED ( 108 3510 ) FS ;
    - _115_ CKINVDCx20_ASAP7_75t_R + PLACED ( 2160 3510 ) FS ;
    - _116_ CKINVDCx20_ASAP7_75t_R + PLACED ( 108 3780 ) N ;
    - _117_ CKINVDCx20_ASAP7_75t_R + PLACED ( 2160 3780 ) N ;
    - _118_ CKINVDCx20_ASAP7_75t_R + PLACED ( 108 4050 ) FS ;
    - _119_ CKINVDCx20_ASAP7_75t_R + PLACED ( 2160 4050 ) FS ;
    - _120_ CKINVDCx20_ASAP7_75t_R + PLACED ( 108 4320 ) N ;
    - _121_ CKINVDCx20_ASAP7_75t_R + PLACED ( 2160 4320 ) N ;
    - _122_ CKINVDCx20_ASAP7_75t_R + PLACED ( 108 4590 ) FS ;
    - _123_ CKINVDCx20_ASAP7_75t_R + PLACED ( 2160 4590 ) FS ;
    - _124_ CKINVDCx20_ASAP7_75t_R + PLACED ( 108 4860 ) N ;
    - _125_ CKINVDCx20_ASAP7_75t_R + PLACED ( 2160 4860 ) N ;
    - _126_ CKINVDCx20_ASAP7_75t_R + PLACED ( 108 5130 ) FS ;
    - _127_ CKINVDCx20_ASAP7_75t_R + PLACED ( 2160 5130 ) FS ;
    - _128_ CKINVDCx20_ASAP7_75t_R + PLACED ( 108 5400 ) N ;
END COMPONENTS
PINS 11 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 200 0 ) N ;
    - mem_clk + NET mem_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 3000 7560 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 1000 0 ) N ;
    - core_rst_n + NET core_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 1500 0 ) N ;
    - mem_rst_n + NET mem_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 2000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 3500 7560 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 4200 7560 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 3700 7560 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 4400 7560 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 3900 7560 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 4600 7560 ) N ;
END PINS
NETS 14 ;
    - core_clk ( PIN core_clk ) ( first CLK ) ( second CLK ) ( third CLK ) ( spare_0_flop_0 CLK ) ( spare_0_flop_1 CLK ) + USE SIGNAL ;
    - mem_clk ( PIN mem_clk ) ( memory CLK ) ( spare_1_flop_0 CLK ) ( spare_1_flop_1 CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( first SE ) ( second SE ) ( third SE ) ( memory SE ) + USE SIGNAL ;
    - core_rst_n ( PIN core_rst_n ) + USE SIGNAL ;
    - mem_rst_n ( PIN mem_rst_n ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( first SI ) + USE SIGNAL ;
    - q0 ( first QN ) ( second SI ) ( second D ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( second QN ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( third SI ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( third QN ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( memory SI ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( memory QN ) + USE SIGNAL ;
  - spare_0_low ( spare_0_tie_low L ) ( spare_0_inv_0 A ) ( spare_0_inv_1 A ) ( spare_0_inv_strong_0 A ) ( spare_0_buf_0 A ) ( spare_0_nand2_0 A ) ( spare_0_nand2_0 B ) ( spare_0_nand2_1 A ) ( spare_0_nand2_1 B ) ( spare_0_nor2_0 A ) ( spare_0_nor2_0 B ) ( spare_0_nor2_1 A ) ( spare_0_nor2_1 B ) ( spare_0_and2_0 A ) ( spare_0_and2_0 B ) ( spare_0_or2_0 A ) ( spare_0_or2_0 B ) ( spare_0_xor2_0 A ) ( spare_0_xor2_0 B ) ( spare_0_aoi22_0 A1 ) ( spare_0_aoi22_0 A2 ) ( spare_0_aoi22_0 B1 ) ( spare_0_aoi22_0 B2 ) ( spare_0_oai22_0 A1 ) ( spare_0_oai22_0 A2 ) ( spare_0_oai22_0 B1 ) ( spare_0_oai22_0 B2 ) ( spare_0_flop_0 D ) ( spare_0_flop_0 SE ) ( spare_0_flop_0 SI ) ( spare_0_flop_1 D ) ( spare_0_flop_1 SE ) ( spare_0_flop_1 SI ) + USE SIGNAL ;
  - spare_1_low ( spare_1_tie_low L ) ( spare_1_inv_0 A ) ( spare_1_inv_1 A ) ( spare_1_inv_strong_0 A ) ( spare_1_buf_0 A ) ( spare_1_nand2_0 A ) ( spare_1_nand2_0 B ) ( spare_1_nand2_1 A ) ( spare_1_nand2_1 B ) ( spare_1_nor2_0 A ) ( spare_1_nor2_0 B ) ( spare_1_nor2_1 A ) ( spare_1_nor2_1 B ) ( spare_1_and2_0 A ) ( spare_1_and2_0 B ) ( spare_1_or2_0 A ) ( spare_1_or2_0 B ) ( spare_1_xor2_0 A ) ( spare_1_xor2_0 B ) ( spare_1_aoi22_0 A1 ) ( spare_1_aoi22_0 A2 ) ( spare_1_aoi22_0 B1 ) ( spare_1_aoi22_0 B2 ) ( spare_1_oai22_0 A1 ) ( spare_1_oai22_0 A2 ) ( spare_1_oai22_0 B1 ) ( spare_1_oai22_0 B2 ) ( spare_1_flop_0 D ) ( spare_1_flop_0 SE ) ( spare_1_flop_0 SI ) ( spare_1_flop_1 D ) ( spare_1_flop_1 SE ) ( spare_1_flop_1 SI ) + USE SIGNAL ;
END NETS
END DESIGN
