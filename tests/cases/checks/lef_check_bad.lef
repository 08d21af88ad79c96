# ----------------------------------------------------------------------
# lef_check_bad.lef
# Abstract of lef_check_block.def with four faults
# ----------------------------------------------------------------------

# The size is 0.5 um short, out_b is an input, in_a stands 1 um east of
# its DEF place, the VSS bump is not of class BUMP, and M8 is blocked
# over the whole die where the DEF also routes a signal on it.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO lef_check_block
  FOREIGN lef_check_block 0 0 ;
  CLASS BLOCK ;
  SIZE 39.5 BY 20 ;
  PIN in_a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.988 19.8 6.012 20 ;
    END
  END in_a
  PIN out_b
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  8.988 0 9.012 0.2 ;
    END
  END out_b
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      CLASS BUMP ;
      LAYER M9 ;
        RECT  9 6 11 14 ;
    END
    PORT
      LAYER M8 ;
        RECT  0 4 40 6 ;
      LAYER M9 ;
        RECT  9 0 11 20 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  29 6 31 14 ;
    END
    PORT
      LAYER M8 ;
        RECT  0 14 40 16 ;
      LAYER M9 ;
        RECT  29 0 31 20 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 40 20 ;
    LAYER M8 ;
     RECT  0 0 40 20 ;
  END
END lef_check_block
END LIBRARY
