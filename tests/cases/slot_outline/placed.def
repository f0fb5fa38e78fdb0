VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN olr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2145600 1440180 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 2083 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 695520 FS DO 2083 BY 1 STEP 480 0 ;
COMPONENTS 4 ;
    - u_sincos_ram.g_macro.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 410080 11340 ) N ;
    - u_core_a sg13g2_sdfrbp_1 + PLACED ( 100000 300000 ) N ;
    - u_smp_b sg13g2_sdfrbp_1 + PLACED ( 420000 135000 ) N ;
    - scan_buffer sg13g2_buf_1 + PLACED ( 200000 300000 ) N ;
END COMPONENTS
PINS 4 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -150 ) ( 500 150 ) + PLACED ( 1020000 40000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -150 -500 ) ( 150 500 ) + PLACED ( 30000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -150 -500 ) ( 150 500 ) + PLACED ( 40000 0 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER TopMetal2 ( -1000 -1000 ) ( 1000 1000 ) + FIXED ( 500000 720000 ) N ;
END PINS
NETS 4 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_core_a SCD ) ;
    - chain_0_1 ( u_core_a Q ) ( u_smp_b SCD ) ;
    - chain_0_2 ( u_smp_b Q ) ( scan_buffer A ) ;
    - scan_out[0] ( scan_buffer X ) ( PIN scan_out[0] ) ;
END NETS
END DESIGN
