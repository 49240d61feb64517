VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 2 ;
    - u_a BUFx2_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_b BUFx2_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
END COMPONENTS
PINS 1 ;
    - out + NET n2 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + PLACED ( 9000 42 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 1080 ) ( 10000 1080 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 1350 ) ( 10000 1350 ) ;
END SPECIALNETS
NETS 3 ;
    - n1 ( u_a Y ) ( u_b A ) + USE SIGNAL
      + ROUTED M2 ( 1200 1200 ) ( 5500 * ) ;
    - n2 ( u_b Y ) ( PIN out ) + USE SIGNAL
      + ROUTED M2 ( 5600 1200 ) ( 9000 * )
      NEW M4 ( 9000 1200 ) ( * 42 ) ;
    - in ( u_a A ) + USE SIGNAL ;
END NETS
END DESIGN
