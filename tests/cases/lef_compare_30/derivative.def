# ==============================================================================
# derivative.def
# Outline and macros of the compact layout
# ==============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN olr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2043360 1360800 ) ;
COMPONENTS 7 ;
    - u_fft_buf0.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 310160 955520 ) N ;
    - u_fft_buf1.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 310160 1212490 ) N ;
    - u_log_ram.g_macro.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 1138560 1230680 ) N ;
    - u_sched_ram.g_macro.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 886560 11340 ) FS ;
    - u_sincos_ram.g_macro.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 410280 11340 ) FS ;
    - u_snap_ram0.g_macro.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 1138560 753120 ) N ;
    - u_snap_ram1.g_macro.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 1138560 991900 ) N ;
END COMPONENTS
END DESIGN
