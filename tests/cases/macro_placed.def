# ==============================================================================
# macro_placed.def
# One macro as placed, for the macro comparison
# ==============================================================================
VERSION 5.8 ;
DESIGN olr ;
COMPONENTS 1 ;
    - u_fft_buf1.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 310160 1291870 ) N ;
END COMPONENTS
END DESIGN
