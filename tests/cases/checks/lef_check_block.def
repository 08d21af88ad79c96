VERSION 5.8 ;
DESIGN lef_check_block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
PINS 4 ;
    - in_a + NET in_a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 5000 19900 ) N ;
    - out_b + NET out_b + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 9000 100 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -1000 -4000 ) ( 1000 4000 )
        + FIXED ( 10000 10000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -1000 -4000 ) ( 1000 4000 )
        + FIXED ( 30000 10000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED M9 2000 + SHAPE STRIPE ( 10000 0 ) ( 10000 20000 )
      NEW M8 2000 + SHAPE STRIPE ( 0 5000 ) ( 40000 5000 )
      NEW M8 0 + SHAPE STRIPE ( 10000 5000 ) via8_9 ;
    - VSS ( PIN VSS ) + USE GROUND
      + ROUTED M9 2000 + SHAPE STRIPE ( 30000 0 ) ( 30000 20000 )
      NEW M8 2000 + SHAPE STRIPE ( 0 15000 ) ( 40000 15000 )
      NEW M8 0 + SHAPE STRIPE ( 30000 15000 ) via8_9 ;
END SPECIALNETS
NETS 2 ;
    - in_a ( PIN in_a ) + USE SIGNAL
      + ROUTED M5 ( 5000 20000 ) ( * 12000 )
      NEW M8 ( 5000 12000 ) ( 20000 * ) ;
    - out_b ( PIN out_b ) + USE SIGNAL
      + ROUTED M5 ( 9000 0 ) ( * 3000 ) ;
END NETS
END DESIGN
