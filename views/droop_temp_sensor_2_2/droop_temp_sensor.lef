# ----------------------------------------------------------------------
# droop_temp_sensor.lef
# Sensor abstract with a core supply pin for its logic
# ----------------------------------------------------------------------

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO droop_temp_sensor
  CLASS BLOCK ;
  FOREIGN droop_temp_sensor 0 0 ;
  ORIGIN 0 0 ;
  SIZE 30.000 BY 45.000 ;
  # A FinFET layout is never turned by a quarter turn
  SYMMETRY X Y ;

  # Signal pins on the north edge, one every 21 M5 tracks
  PIN alert
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 3.396 44.808 3.420 45.000 ;
    END
  END alert
  PIN enable
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 4.404 44.808 4.428 45.000 ;
    END
  END enable
  PIN trim[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 5.412 44.808 5.436 45.000 ;
    END
  END trim[0]
  PIN trim[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 6.420 44.808 6.444 45.000 ;
    END
  END trim[1]
  PIN trim[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 7.428 44.808 7.452 45.000 ;
    END
  END trim[2]
  PIN trim[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 8.436 44.808 8.460 45.000 ;
    END
  END trim[3]
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 9.444 44.808 9.468 45.000 ;
    END
  END clk
  PIN droop[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 10.452 44.808 10.476 45.000 ;
    END
  END droop[0]
  PIN droop[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 11.460 44.808 11.484 45.000 ;
    END
  END droop[1]
  PIN droop[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 12.468 44.808 12.492 45.000 ;
    END
  END droop[2]
  PIN droop[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 13.476 44.808 13.500 45.000 ;
    END
  END droop[3]
  PIN droop[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 14.484 44.808 14.508 45.000 ;
    END
  END droop[4]
  PIN droop[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 15.492 44.808 15.516 45.000 ;
    END
  END droop[5]
  PIN temp_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 16.500 44.808 16.524 45.000 ;
    END
  END temp_valid
  PIN temp[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 17.508 44.808 17.532 45.000 ;
    END
  END temp[0]
  PIN temp[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 18.516 44.808 18.540 45.000 ;
    END
  END temp[1]
  PIN temp[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 19.524 44.808 19.548 45.000 ;
    END
  END temp[2]
  PIN temp[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 20.532 44.808 20.556 45.000 ;
    END
  END temp[3]
  PIN temp[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 21.540 44.808 21.564 45.000 ;
    END
  END temp[4]
  PIN temp[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 22.548 44.808 22.572 45.000 ;
    END
  END temp[5]
  PIN temp[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 23.556 44.808 23.580 45.000 ;
    END
  END temp[6]
  PIN temp[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 24.564 44.808 24.588 45.000 ;
    END
  END temp[7]
  PIN temp[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 25.572 44.808 25.596 45.000 ;
    END
  END temp[8]
  PIN temp[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 26.580 44.808 26.604 45.000 ;
    END
  END temp[9]

  # Supply bars on M8. VDD feeds the digital interface and sits beside
  # the pin edge, VDDA the analog part.
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M8 ;
        RECT 1.000 42.000 29.000 43.600 ;
    END
  END VDD
  PIN VDDA
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M8 ;
        RECT 1.000 6.000 29.000 7.600 ;
        RECT 1.000 24.000 29.000 25.600 ;
    END
  END VDDA
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M8 ;
        RECT 1.000 15.000 29.000 16.600 ;
        RECT 1.000 33.000 29.000 34.600 ;
    END
  END VSS

  OBS
    LAYER M1 ;
      RECT 0.000 0.000 30.000 45.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 30.000 45.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 30.000 45.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 30.000 45.000 ;
    LAYER M5 ;
      RECT 0.000 0.000 30.000 45.000 ;
    LAYER M6 ;
      RECT 0.000 0.000 30.000 45.000 ;
    LAYER M7 ;
      RECT 0.000 0.000 30.000 45.000 ;
  END
END droop_temp_sensor

END LIBRARY
