VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO olr
  FOREIGN olr 0 0 ;
  CLASS BLOCK ;
  SIZE 2145.6 BY 1440.18 ;
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 30.42 1 30.72 ;
    END
  END clk_core
  PIN rec_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2144.6 700.02 2145.6 700.32 ;
    END
  END rec_ready
  PIN rec_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2144.6 704.82 2145.6 705.12 ;
    END
  END rec_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  846.24 130.38 848.44 144.27 ;
      LAYER TopMetal2 ;
        RECT  845.34 130.38 849.34 144.27 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  922.84 10.915 925.04 1429.265 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
     RECT  0 0 2145.6 1440.18 ;
    LAYER Metal2 ;
     RECT  0 0 2145.6 1440.18 ;
    LAYER Metal3 ;
     RECT  0 0 2145.6 1440.18 ;
    LAYER Metal4 ;
     RECT  0 0 2145.6 1440.18 ;
    LAYER Metal5 ;
     RECT  0 0 2145.6 1440.18 ;
    LAYER TopMetal1 ;
     RECT  0 0 2145.6 1440.18 ;
  END
END olr

END LIBRARY
