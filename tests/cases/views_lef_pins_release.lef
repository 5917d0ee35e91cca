# Written for make views-lef-pins-bad: a small abstract standing for a release, three pins on M4 and M5.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO txbf
  FOREIGN txbf 0 0 ;
  CLASS BLOCK ;
  SIZE 40.0 BY 30.0 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.0 29.916 20.024 30.0 ;
    END
  END core_clk
  PIN tone_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0.0 6.0 0.084 6.024 ;
    END
  END tone_valid
  PIN chain_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  39.916 5.3 40.0 5.324 ;
    END
  END chain_valid
  OBS
    LAYER M1 ;
      RECT  0.5 0.5 39.5 29.5 ;
  END
END txbf

END LIBRARY
