# ==============================================================================
# macro_moved.def
# The same macro flipped, refused by the comparison
# ==============================================================================
VERSION 5.8 ;
DESIGN olr ;
COMPONENTS 1 ;
    - u_fft_buf1.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 310160 1291870 ) FN ;
END COMPONENTS
END DESIGN
