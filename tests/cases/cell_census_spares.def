VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN t ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
ROW ROW_0 asap7sc7p5t 1026 1080 N DO 147 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1026 1350 FS DO 147 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1026 1620 N DO 147 BY 1 STEP 54 0 ;
COMPONENTS 17 ;
    - f0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1026 1080 ) N ;
    - f1 DFFHQNx1_ASAP7_75t_R + PLACED ( 2106 1080 ) N ;
    - u_and AND2x2_ASAP7_75t_R + PLACED ( 3186 1080 ) N ;
    - clkbuf_0_clk BUFx4_ASAP7_75t_R + SOURCE TIMING + PLACED ( 1026 1350 ) FS ;
    - hold1 HB3xp67_ASAP7_75t_R + SOURCE TIMING + PLACED ( 1404 1350 ) FS ;
    - rebuffer7 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 1728 1350 ) FS ;
    - scan_lockup_0 DLLx1_ASAP7_75t_L + PLACED ( 1998 1350 ) FS ;
    - output3 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 2808 1350 ) FS ;
    - spare_spine_tie_0 TIELOx1_ASAP7_75t_R + FIXED ( 2106 1620 ) N ;
    - spare_spine_inv_0 INVx2_ASAP7_75t_R + FIXED ( 2268 1620 ) N ;
    - spare_spine_tie_1 TIEHIx1_ASAP7_75t_R + FIXED ( 2484 1620 ) N ;
    - spare_spine_nand2_0 NAND2xp5_ASAP7_75t_R + FIXED ( 2646 1620 ) N ;
    - spare_gather_tie_0 TIELOx1_ASAP7_75t_R + FIXED ( 2862 1620 ) N ;
    - spare_gather_dff_0 DFFHQNx1_ASAP7_75t_R + FIXED ( 3024 1620 ) N ;
    - spare_gather_buf_0 BUFx2_ASAP7_75t_R + FIXED ( 4104 1620 ) N ;
    - TAP_TAPCELL_ROW_2_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1026 1620 ) N ;
    - FILLER_2_2 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 1134 1620 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 1200 ) N ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 1400 ) N ;
    - q + NET net3 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 9958 1200 ) N ;
    - so + NET net4 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 9958 1400 ) N ;
END PINS
NETS 14 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE SIGNAL ;
    - clknet_0_clk ( clkbuf_0_clk Y ) ( f0 CLK ) ( f1 CLK ) ( scan_lockup_0 CLK ) + USE CLOCK ;
    - d ( PIN d ) ( hold1 A ) + USE SIGNAL ;
    - net1 ( hold1 Y ) ( f0 D ) + USE SIGNAL ;
    - n0 ( f0 QN ) ( u_and A ) ( rebuffer7 A ) + USE SIGNAL ;
    - net2 ( rebuffer7 Y ) ( u_and B ) + USE SIGNAL ;
    - n1 ( u_and Y ) ( f1 D ) + USE SIGNAL ;
    - q ( f1 QN ) ( output3 A ) ( scan_lockup_0 D ) + USE SIGNAL ;
    - net3 ( output3 Y ) ( PIN q ) + USE SIGNAL ;
    - net4 ( scan_lockup_0 Q ) ( PIN so ) + USE SIGNAL ;
    - spare_spine_low ( spare_spine_tie_0 L ) ( spare_spine_inv_0 A ) + USE SIGNAL ;
    - spare_spine_high ( spare_spine_tie_1 H ) ( spare_spine_nand2_0 A ) ( spare_spine_nand2_0 B ) + USE SIGNAL ;
    - spare_gather_low ( spare_gather_tie_0 L ) ( spare_gather_dff_0 D ) ( spare_gather_dff_0 CLK ) ( spare_gather_buf_0 A ) + USE SIGNAL ;
    - spare_spine_inv_0_out ( spare_spine_inv_0 Y ) + USE SIGNAL ;
END NETS
END DESIGN
