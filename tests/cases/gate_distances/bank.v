module olr (clk_core,
    reset_n,
    scan_enable);
 input clk_core;
 input reset_n;
 input scan_enable;

 wire enable;
 wire gated_clock;
 wire bank_clock;
 wire start;
 wire busy;
 wire \u_fft.twiddle_exponent_1[0] ;
 wire \u_fft.twiddle_exponent_1[1] ;

 sg13g2_sdfrbp_1 \u_fft.start$_DFF_PP0_  (.RESET_B(reset_n),
    .SCD(busy),
    .CLK(clk_core),
    .D(start),
    .SCE(scan_enable),
    .Q(start));
 sg13g2_sdfrbp_1 \u_fft.busy$_DFF_PP0_  (.RESET_B(reset_n),
    .SCD(start),
    .CLK(clk_core),
    .D(busy),
    .SCE(scan_enable),
    .Q(busy));
 sg13g2_nand2_1 _001 (.A(start),
    .B(busy),
    .Y(enable));
 sg13g2_slgcp_1 \u_fft.u_gate_multiply.u_cell  (.GATE(enable),
    .SCE(scan_enable),
    .CLK(clk_core),
    .GCLK(gated_clock));
 sg13g2_buf_16 clock_bank_0 (.A(gated_clock),
    .X(bank_clock));
 sg13g2_sdfrbp_1 \u_fft.twiddle_exponent_1[0]$_DFF_PP0_  (.RESET_B(reset_n),
    .SCD(busy),
    .CLK(bank_clock),
    .D(\u_fft.twiddle_exponent_1[1] ),
    .SCE(scan_enable),
    .Q(\u_fft.twiddle_exponent_1[0] ));
 sg13g2_sdfrbp_1 \u_fft.twiddle_exponent_1[1]$_DFF_PP0_  (.RESET_B(reset_n),
    .SCD(\u_fft.twiddle_exponent_1[0] ),
    .CLK(bank_clock),
    .D(\u_fft.twiddle_exponent_1[0] ),
    .SCE(scan_enable),
    .Q(\u_fft.twiddle_exponent_1[1] ));
endmodule
