VERSION 5.8 ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS

PROPERTYDEFINITIONS
  LAYER LEF58_TYPE STRING ;
END PROPERTYDEFINITIONS

LAYER M1
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  WIDTH 0.018 ;
END M1

LAYER V1
  TYPE CUT ;
  WIDTH 0.018 ;
END V1

LAYER M2
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  WIDTH 0.018 ;
END M2

LAYER V2
  TYPE CUT ;
  WIDTH 0.018 ;
END V2

LAYER M3
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  WIDTH 0.018 ;
END M3

LAYER V3
  TYPE CUT ;
  WIDTH 0.018 ;
END V3

LAYER M4
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  WIDTH 0.024 ;
END M4

LAYER V4
  TYPE CUT ;
  WIDTH 0.018 ;
END V4

LAYER M5
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  WIDTH 0.024 ;
END M5

VIA VIA12 DEFAULT
  LAYER M1 ;
 RECT -0.009 -0.009 0.009 0.009 ;
  LAYER M2 ;
 RECT -0.009 -0.009 0.009 0.009 ;
  LAYER V1 ;
 RECT -0.009 -0.009 0.009 0.009 ;
END VIA12

VIA VIA23 DEFAULT
  LAYER M2 ;
 RECT -0.009 -0.009 0.009 0.009 ;
  LAYER M3 ;
 RECT -0.009 -0.009 0.009 0.009 ;
  LAYER V2 ;
 RECT -0.009 -0.009 0.009 0.009 ;
END VIA23

VIA VIA34 DEFAULT
  LAYER M3 ;
 RECT -0.009 -0.009 0.009 0.009 ;
  LAYER M4 ;
 RECT -0.009 -0.009 0.009 0.009 ;
  LAYER V3 ;
 RECT -0.009 -0.009 0.009 0.009 ;
END VIA34

VIA VIA45 DEFAULT
  LAYER M4 ;
 RECT -0.009 -0.009 0.009 0.009 ;
  LAYER M5 ;
 RECT -0.009 -0.009 0.009 0.009 ;
  LAYER V4 ;
 RECT -0.009 -0.009 0.009 0.009 ;
END VIA45

END LIBRARY
