VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO staysail_awb
  FOREIGN staysail_awb 0 0 ;
  CLASS BLOCK ;
  SIZE 312.768 BY 78.03 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 38.4 0.084 38.424 ;
    END
  END core_clk
  PIN host_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  160.0 0 160.024 0.084 ;
    END
  END host_clk
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT  3.888 0 4.432 0.032 ;
    END
  END VDD
  OBS
    LAYER M1 ;
     RECT  0 0 312.768 78.03 ;
  END
END staysail_awb
END LIBRARY
