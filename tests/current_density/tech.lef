VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

UNITS
  DATABASE MICRONS 1000 ;
END UNITS

LAYER Metal1
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  WIDTH 0.16 ;
  DCCURRENTDENSITY AVERAGE 1 ;
END Metal1

LAYER Via1
  TYPE CUT ;
  WIDTH 0.19 ;
  DCCURRENTDENSITY AVERAGE 0.4 ;
END Via1

LAYER Metal2
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  WIDTH 0.2 ;
  DCCURRENTDENSITY AVERAGE 2 ; # mA/um
END Metal2

VIA Via1_X DEFAULT
  LAYER Metal1 ;
    RECT -0.145 -0.105 0.145 0.105 ;
  LAYER Via1 ;
    RECT -0.095 -0.095 0.095 0.095 ;
  LAYER Metal2 ;
    RECT -0.1 -0.145 0.1 0.145 ;
END Via1_X

END LIBRARY
