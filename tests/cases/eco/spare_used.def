VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spmv_reduce ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 44928 175056 ) ;
COMPONENTS 7 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1296 1080 ) N ;
    - _1021_ AO32x1_ASAP7_75t_L + PLACED ( 21280 54270 ) FS ;
    - drain_state\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 20524 54000 ) N ;
    - spare_tie_0 TIELOx1_ASAP7_75t_L + PLACED ( 12258 9180 ) N ;
    - spare_nand2_0_0 NAND2x1_ASAP7_75t_L + PLACED ( 12420 9180 ) N ;
    - spare_xor2_0_0 XOR2x1_ASAP7_75t_L + PLACED ( 12690 9180 ) N ;
    - spare_flop_0_0 SDFHx1_ASAP7_75t_L + PLACED ( 12258 9450 ) FS ;
END COMPONENTS
NETS 6 ;
    - clk ( PIN clk ) ( drain_state\[0\]$_DFF_P_ CLK ) ( spare_flop_0_0 CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( drain_state\[0\]$_DFF_P_ SE ) ( spare_flop_0_0 SE ) + USE SIGNAL ;
    - spare_tie_lo_0 ( spare_tie_0 L ) ( spare_nand2_0_0 B ) ( spare_xor2_0_0 A )
      ( spare_xor2_0_0 B ) ( spare_flop_0_0 D ) + USE SIGNAL ;
    - spare_flop_0_0_scan_qn ( spare_flop_0_0 QN ) ( drain_state\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - _0412_ ( _1021_ Y ) ( spare_nand2_0_0 A ) + USE SIGNAL ;
    - _0413_ ( spare_nand2_0_0 Y ) ( drain_state\[0\]$_DFF_P_ D ) + USE SIGNAL ;
END NETS
END DESIGN
