VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN olr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1020000 720000 ) ;
COMPONENTS 7 ;
    - u_fft.start$_DFF_PP0_ sg13g2_sdfrbp_1 + PLACED ( 700320 102060 ) N ;
    - u_fft.busy$_DFF_PP0_ sg13g2_sdfrbp_1 + PLACED ( 700320 105840 ) FS ;
    - _001 sg13g2_nand2_1 + PLACED ( 800160 102060 ) N ;
    - u_fft.u_gate_multiply.u_cell sg13g2_slgcp_1 + PLACED ( 805440 102060 ) N ;
    - clock_bank_0 sg13g2_buf_16 + PLACED ( 805440 105840 ) FS ;
    - u_fft.twiddle_exponent_1\[0\]$_DFF_PP0_ sg13g2_sdfrbp_1 + PLACED ( 100320 400680 ) N ;
    - u_fft.twiddle_exponent_1\[1\]$_DFF_PP0_ sg13g2_sdfrbp_1 + PLACED ( 200160 502740 ) FS ;
END COMPONENTS
PINS 3 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -150 -150 ) ( 150 150 ) + PLACED ( 0 100000 ) N ;
    - reset_n + NET reset_n + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -150 -150 ) ( 150 150 ) + PLACED ( 0 200000 ) N ;
    - scan_enable + NET scan_enable + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -150 -150 ) ( 150 150 ) + PLACED ( 300000 0 ) N ;
END PINS
NETS 7 ;
    - clk_core ( PIN clk_core ) ( u_fft.start$_DFF_PP0_ CLK ) ( u_fft.busy$_DFF_PP0_ CLK )
      ( u_fft.u_gate_multiply.u_cell CLK ) + USE CLOCK ;
    - start ( u_fft.start$_DFF_PP0_ Q ) ( u_fft.start$_DFF_PP0_ D ) ( u_fft.busy$_DFF_PP0_ SCD ) ( _001 A ) + USE SIGNAL ;
    - busy ( u_fft.busy$_DFF_PP0_ Q ) ( u_fft.busy$_DFF_PP0_ D ) ( u_fft.start$_DFF_PP0_ SCD ) ( _001 B )
      ( u_fft.twiddle_exponent_1\[0\]$_DFF_PP0_ SCD ) + USE SIGNAL ;
    - enable ( _001 Y ) ( u_fft.u_gate_multiply.u_cell GATE ) + USE SIGNAL ;
    - bank_clock ( clock_bank_0 X ) ( u_fft.twiddle_exponent_1\[0\]$_DFF_PP0_ CLK )
      ( u_fft.twiddle_exponent_1\[1\]$_DFF_PP0_ CLK ) + USE CLOCK ;
    - u_fft.twiddle_exponent_1\[0\] ( u_fft.twiddle_exponent_1\[0\]$_DFF_PP0_ Q )
      ( u_fft.twiddle_exponent_1\[1\]$_DFF_PP0_ D ) ( u_fft.twiddle_exponent_1\[1\]$_DFF_PP0_ SCD ) + USE SIGNAL ;
    - u_fft.twiddle_exponent_1\[1\] ( u_fft.twiddle_exponent_1\[1\]$_DFF_PP0_ Q )
      ( u_fft.twiddle_exponent_1\[0\]$_DFF_PP0_ D ) + USE SIGNAL ;
END NETS
END DESIGN
