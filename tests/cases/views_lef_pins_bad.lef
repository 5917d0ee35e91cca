# Written for make views-lef-pins-bad: the abstract of views_lef_pins_release.lef with tone_valid moved by one track and chain_valid turned to an input.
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
        RECT  0.0 6.048 0.084 6.072 ;
    END
  END tone_valid
  PIN chain_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  39.916 5.3 40.0 5.324 ;
    END
  END chain_valid
  OBS
    LAYER M1 ;
      RECT  0.5 0.5 39.0 29.0 ;
  END
END txbf

END LIBRARY
