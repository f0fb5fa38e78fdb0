# ==============================================================================
# reference.lef
# Pins of the release 3.0 outline
# ==============================================================================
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
        RECT  0 20.97 1 21.27 ;
    END
  END clk_core
  PIN adc_i[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 54.57 1 54.87 ;
    END
  END adc_i[0]
  PIN ring_in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  30.09 0 30.39 1 ;
    END
  END ring_in_data[0]
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1503.03 0 1503.33 1 ;
    END
  END scan_in[0]
  PIN rec_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2144.6 253.29 2145.6 253.59 ;
    END
  END rec_data[0]
  PIN rec_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2144.6 258.09 2145.6 258.39 ;
    END
  END rec_data[1]
  PIN rec_data[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2144.6 555.69 2145.6 555.99 ;
    END
  END rec_data[63]
  PIN rec_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2144.6 560.49 2145.6 560.79 ;
    END
  END rec_ready
  PIN rec_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2144.6 565.29 2145.6 565.59 ;
    END
  END rec_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  60.38 11.12 62.58 1429.47 ;
        RECT  2101.58 11.12 2103.78 1429.47 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  22.58 10.71 24.78 1429.06 ;
        RECT  2063.78 10.71 2065.98 1429.06 ;
    END
  END VSS
END olr

END LIBRARY
