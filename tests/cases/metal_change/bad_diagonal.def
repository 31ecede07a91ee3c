VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
NONDEFAULTRULES 1 ;
    - WIDE
      + LAYER M2 WIDTH 36 SPACING 36
      + LAYER M3 WIDTH 36 SPACING 36
    ;
END NONDEFAULTRULES
COMPONENTS 4 ;
    - u_first INVx1_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - u_second INVx1_ASAP7_75t_R + PLACED ( 3000 1080 ) N ;
    - u_third\[0\] INVx1_ASAP7_75t_R + PLACED ( 3000 2160 ) N ;
    - spare_0_inv_0 INVx1_ASAP7_75t_L + FIXED ( 5000 1080 ) N ;
END COMPONENTS
PINS 1 ;
    - clock + NET clock + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M3 ( -9 -9 ) ( 9 9 )
        + PLACED ( 0 1000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M2 18 + SHAPE FOLLOWPIN ( 0 1080 ) ( 10000 1080 ) ;
END SPECIALNETS
NETS 4 ;
    - clock ( PIN clock ) ( u_first A ) + USE CLOCK + NONDEFAULTRULE WIDE
      + ROUTED M3 ( 9 1000 ) ( * 1300 )
      NEW M2 TAPER ( 9 1300 ) ( 1081 * 0 )
      NEW M2 ( 1081 1300 ) VIA12 ;
    - first ( u_first Y ) ( u_second A ) ( u_third\[0\] A ) + USE SIGNAL
      + ROUTED M2 ( 1135 1161 ) ( 3081 * )
      NEW M3 ( 3081 1161 ) ( * 2241 )
      NEW M1 ( 1135 1161 ) VIA12
      NEW M2 ( 3081 1161 ) VIA23
      NEW M2 ( 3081 2241 ) RECT ( -23 -9 0 9 )  ;
    - second ( u_second Y ) + USE SIGNAL ;
    - third ( u_third\[0\] Y ) ( spare_0_inv_0 A ) + USE SIGNAL
      + ROUTED M2 ( 3135 2241 ) ( 5081 * )
      NEW M3 ( 5081 1161 ) ( 5117 2241 ) ;
END NETS
END DESIGN
