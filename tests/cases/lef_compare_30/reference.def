# ==============================================================================
# reference.def
# Outline and macros of release 3.0
# ==============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN olr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2145600 1440180 ) ;
COMPONENTS 7 ;
    - u_fft_buf0.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 310160 1034900 ) N ;
    - u_fft_buf1.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 310160 1291870 ) N ;
    - u_log_ram.g_macro.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 1241040 1310060 ) N ;
    - u_sched_ram.g_macro.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 886560 11340 ) FS ;
    - u_sincos_ram.g_macro.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 410280 11340 ) FS ;
    - u_snap_ram0.g_macro.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 1241040 832500 ) N ;
    - u_snap_ram1.g_macro.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 1241040 1071280 ) N ;
END COMPONENTS
END DESIGN
