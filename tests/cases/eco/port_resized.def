VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spmv_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 107136 92880 ) ;
COMPONENTS 14 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1296 1080 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 1620 1080 ) N ;
    - u_ram0.u_sram fakeram_256x64 + FIXED ( 4320 4320 ) N ;
    - active_pipe\[2\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L + PLACED ( 70524 54000 ) N ;
    - active_pipe\[3\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 72954 59670 ) FS ;
    - u_gate.u_icg ICGx2_ASAP7_75t_L + PLACED ( 60480 54000 ) N ;
    - clkbuf_0_clk BUFx16f_ASAP7_75t_L + PLACED ( 53460 46440 ) N ;
    - _1021_ AO32x1_ASAP7_75t_L + PLACED ( 71280 54270 ) FS ;
    - _1022_ XOR2xp5_ASAP7_75t_R + PLACED ( 71766 54270 ) FS ;
    - _1023_ INVx2_ASAP7_75t_SL + PLACED ( 72198 54270 ) FS ;
    - _1024_ FAx1_ASAP7_75t_L + PLACED ( 72522 54540 ) N ;
    - hold17 HB1xp67_ASAP7_75t_L + PLACED ( 70740 54540 ) N ;
    - hold18 HB2xp67_ASAP7_75t_L + PLACED ( 70956 54540 ) N ;
    - rebuffer4 HB1xp67_ASAP7_75t_L + PLACED ( 73440 54540 ) N ;
END COMPONENTS
NETS 2 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
    - cmd_out_flush ( PIN cmd_out_flush ) ( rebuffer4 Y ) + USE SIGNAL ;
END NETS
END DESIGN
