VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN olr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1020000 720000 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 2083 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 695520 FS DO 2083 BY 1 STEP 480 0 ;
COMPONENTS 4 ;
    - u_sincos_ram.g_macro.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 410080 11340 ) N ;
    - u_core_a sg13g2_sdfrbp_1 + PLACED ( 100000 300000 ) N ;
    - u_core_b sg13g2_sdfrbp_1 + PLACED ( 920000 300000 ) N ;
    - u_core_c sg13g2_buf_1 + PLACED ( 950000 500000 ) N ;
END COMPONENTS
BLOCKAGES 1 ;
    - PLACEMENT + SOFT RECT ( 900000 200000 ) ( 1000000 699300 ) ;
END BLOCKAGES
END DESIGN
