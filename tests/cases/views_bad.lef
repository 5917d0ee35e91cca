VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO txbf
  FOREIGN txbf 0 0 ;
  CLASS BLOCK ;
  SIZE 20 BY 12 ;
  PIN chain_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  19.916 5 20 5.024 ;
    END
  END chain_valid
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10 11.916 10.024 12 ;
    END
  END core_clk
  PIN tone_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  0 6 0.084 6.024 ;
    END
  END tone_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  3 0 4.6 12 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  5 0 6.6 12 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0 0 20 12 ;
    LAYER M2 ;
      RECT 0 0 20 12 ;
    LAYER M3 ;
      RECT 0 0 20 12 ;
    LAYER M4 ;
      RECT 0 0 20 12 ;
    LAYER M5 ;
      RECT 0 0 20 12 ;
    LAYER M6 ;
      RECT 0 0 20 12 ;
    LAYER M7 ;
      RECT 0 0 20 12 ;
    LAYER M8 ;
      RECT 0 0 20 12 ;
    LAYER M9 ;
      RECT 3 0 6.6 12 ;
  END
END txbf

END LIBRARY
