VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO fdeq_part
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 138.24 BY 138.24 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 106.656 138.156 106.68 138.24 ;
    END
  END clk
  PIN bin_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 32.352 138.156 32.376 138.24 ;
    END
  END bin_in_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 10.0 0.0 10.2 138.24 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT 20.0 0.0 20.2 138.24 ;
    END
  END VSS
END fdeq_part

END LIBRARY
