VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
VIAS 1 ;
    - via4_5_wide + VIARULE M5_M4 + CUTSIZE 18 18  + LAYERS M4 V4 M5  + CUTSPACING 18 18  + ROWCOL 1 2  ;
END VIAS
COMPONENTS 4 ;
    - u_first INVx1_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - u_second INVx1_ASAP7_75t_R + PLACED ( 3000 1080 ) N ;
    - u_third INVx1_ASAP7_75t_R + PLACED ( 3000 2160 ) N ;
    - spare_0_inv_0 INVx1_ASAP7_75t_L + FIXED ( 5000 1080 ) N ;
END COMPONENTS
PINS 1 ;
    - clock + NET clock + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 1000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 1080 ) ( 10000 1080 )
      NEW M4 0 + SHAPE STRIPE ( 8000 1080 ) via4_5_wide
      NEW M5 288 + SHAPE STRIPE ( 8000 0 ) ( * 10000 ) ;
END SPECIALNETS
NETS 3 ;
    - clock ( PIN clock ) ( u_first A ) + USE CLOCK
      + ROUTED M4 ( 0 1000 ) ( 1081 * )
      NEW M4 ( 1081 1000 ) VIA34
      NEW M3 ( 1081 1000 ) ( * 1300 )
      NEW M3 ( 1081 1300 ) VIA23
      NEW M2 ( 1081 1300 ) VIA12 ;
    - first ( u_first Y ) ( u_second A ) ( u_third A ) + USE SIGNAL
      + ROUTED M2 ( 1135 1125 ) ( 3045 * )
      NEW M3 ( 3045 1125 ) ( * 2241 )
      NEW M1 ( 1135 1125 ) VIA12
      NEW M2 ( 3045 1125 ) VIA23
      NEW M2 ( 3045 2241 ) VIA23 ;
    - third ( u_third Y ) ( spare_0_inv_0 A ) + USE SIGNAL
      + ROUTED M2 ( 3135 2241 ) ( 5081 * )
      NEW M3 ( 5081 1161 ) ( * 2241 )
      NEW M2 ( 5081 2241 ) VIA23 ;
END NETS
END DESIGN
