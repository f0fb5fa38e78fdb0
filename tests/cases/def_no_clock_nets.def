VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN olr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2145600 1440180 ) ;
COMPONENTS 3 ;
    - u_occ_core.u_mode_mux.u_cell sg13g2_mux2_2 + PLACED ( 40320 22680 ) N ;
    - u_occ_smp.u_mode_mux.u_cell sg13g2_mux2_2 + PLACED ( 40320 26460 ) N ;
    - u_ring_clk_mux.u_mux.u_cell sg13g2_mux2_2 + PLACED ( 40320 30240 ) N ;
END COMPONENTS
NETS 1 ;
    - rec_ready ( PIN rec_ready ) + USE SIGNAL
      + ROUTED Metal3 ( 2140000 700000 ) ( 2100000 * ) ;
END NETS
END DESIGN
