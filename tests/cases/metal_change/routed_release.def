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
NETS 2 ;
    - first ( u_first Y ) ( u_second A ) ( u_third\[0\] A ) + USE SIGNAL
      + ROUTED M2 ( 1135 1125 ) ( 3045 * )
      NEW M3 ( 3045 1125 ) ( * 2241 )
      NEW M1 ( 1135 1125 ) VIA12
      NEW M2 ( 3045 1125 ) VIA23 ;
    - third ( u_third\[0\] Y ) ( spare_0_inv_0 A ) + USE SIGNAL
      + ROUTED M2 ( 3135 2205 ) ( 5081 * )
      NEW M3 ( 5081 1161 ) ( * 2205 ) ;
END NETS
END DESIGN
