# Abstract of sncp with faults for the read-back check: clk_core drives out, w_slot has
# lost its top bit, the ground pin is gone and every other port is missing.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO sncp
  CLASS BLOCK ;
  SIZE 231.984 BY 324 ;
  PIN clk_core
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  115.968 323.916 115.992 324 ;
    END
  END clk_core
  PIN w_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 249.024 0.084 249.048 ;
    END
  END w_valid
  PIN w_slot[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 248.16 0.084 248.184 ;
    END
  END w_slot[0]
  PIN w_slot[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 247.296 0.084 247.32 ;
    END
  END w_slot[1]
  PIN w_slot[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 246.432 0.084 246.456 ;
    END
  END w_slot[2]
  PIN w_slot[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 245.568 0.084 245.592 ;
    END
  END w_slot[3]
  PIN w_slot[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 244.704 0.084 244.728 ;
    END
  END w_slot[4]
  PIN w_slot[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 243.84 0.084 243.864 ;
    END
  END w_slot[5]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT  7.992 2.151 8.536 321.849 ;
    END
  END VDD
  OBS
    LAYER M1 ;
     RECT  0 0 231.984 324 ;
  END
END sncp

END LIBRARY
