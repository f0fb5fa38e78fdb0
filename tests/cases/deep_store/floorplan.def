VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN olr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 884160 585900 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 1800 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 570780 FS DO 1800 BY 1 STEP 480 0 ;
COMPONENTS 3 ;
    - u_log_ram.g_macro.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 20160 440000 ) N ;
    - u_snap_ram1.g_macro.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 20160 260000 ) N ;
    - u_snap_ram0.g_macro.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 20160 80000 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
