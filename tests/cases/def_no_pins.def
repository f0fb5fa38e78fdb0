VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN olr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2145600 1440180 ) ;
COMPONENTS 1 ;
    - u_occ_core.u_mode_mux.u_cell sg13g2_mux2_2 + PLACED ( 40320 22680 ) N ;
END COMPONENTS
NETS 1 ;
    - clk_core ( u_occ_core.u_mode_mux.u_cell A0 ) + USE CLOCK ;
END NETS
END DESIGN
