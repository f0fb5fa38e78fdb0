# ==============================================================================
# derivative.lef
# Pins of the compact outline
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
  SIZE 2043.36 BY 1360.8 ;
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
        RECT  2042.36 213.45 2043.36 213.75 ;
    END
  END rec_data[0]
  PIN rec_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2042.36 218.25 2043.36 218.55 ;
    END
  END rec_data[1]
  PIN rec_data[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2042.36 515.85 2043.36 516.15 ;
    END
  END rec_data[63]
  PIN rec_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2042.36 520.65 2043.36 520.95 ;
    END
  END rec_ready
  PIN rec_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2042.36 525.45 2043.36 525.75 ;
    END
  END rec_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  60.38 11.12 62.58 1349.68 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  22.58 10.71 24.78 1350.09 ;
        RECT  1988.18 10.71 1990.38 1350.09 ;
    END
  END VSS
END olr

END LIBRARY
