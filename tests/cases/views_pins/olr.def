VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN olr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2145600 1440180 ) ;
PINS 5 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -1100 -6945 ) ( 1100 6945 )
        + FIXED ( 847340 137325 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal1 ( -1100 -709175 ) ( 1100 709175 )
        + FIXED ( 923940 720090 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -150 ) ( 500 150 )
        + FIXED ( 500 30570 ) N ;
    - rec_ready + NET rec_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -150 ) ( 500 150 )
        + FIXED ( 2145100 700170 ) N ;
    - rec_valid + NET rec_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -150 ) ( 500 150 )
        + FIXED ( 2145100 704970 ) N ;
END PINS
END DESIGN
