VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fixture ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
VIAS 1 ;
    - via1_2_1000_400_1_2_410_410 + VIARULE via1Array + CUTSIZE 190 190  + LAYERS Metal1 Via1 Metal2  + CUTSPACING 220 220  + ENCLOSURE 50 105 5 50  + ROWCOL 1 2  ;
END VIAS
COMPONENTS 2 ;
    - u_buf tiny_buf + PLACED ( 2000 1000 ) N ;
    - broadcast_sign\[0\]$_DFF_PN0_ tiny_dff + PLACED ( 12000 1000 ) N ;
END COMPONENTS
PINS 3 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER Metal2 ( -1000 -5000 ) ( 1000 5000 )
        + FIXED ( 10000 5000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 14000 9640 ) N ;
    - bc_sgn[0] + NET bc_sgn[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 12500 9640 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED Metal1 400 + SHAPE FOLLOWPIN ( 0 5000 ) ( 20000 5000 )
      NEW Metal2 2000 + SHAPE STRIPE ( 10000 0 ) ( 10000 10000 )
      NEW Metal1 0 + SHAPE STRIPE ( 10000 5000 ) via1_2_1000_400_1_2_410_410 ;
END SPECIALNETS
NETS 4 ;
    - bc_sgn[0] ( PIN bc_sgn[0] ) ( broadcast_sign\[0\]$_DFF_PN0_ D ) + USE SIGNAL
      + ROUTED Metal2 ( 12500 9640 ) ( * 3000 )
      NEW Metal1 ( 12300 3000 ) ( 12500 * )
      NEW Metal1 ( 12500 3000 ) Via1_X ;
    - broadcast_sign\[0\] ( broadcast_sign\[0\]$_DFF_PN0_ Q ) ( u_buf A ) + USE SIGNAL
      + ROUTED Metal1 ( 2300 2500 ) ( 15300 * ) ;
    - clk ( PIN clk ) ( broadcast_sign\[0\]$_DFF_PN0_ CLK ) + USE CLOCK
      + ROUTED Metal2 ( 14000 9640 ) ( * 2000 )
      NEW Metal1 ( 13300 2000 ) ( 14000 * )
      NEW Metal1 ( 14000 2000 ) Via1_X ;
    - net1 ( u_buf X ) + USE SIGNAL
      + ROUTED Metal1 ( 3300 2000 ) ( * 1500 ) ;
END NETS
END DESIGN
