VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN t ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
ROW ROW_0 asap7sc7p5t 1026 1080 N DO 147 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1026 1350 FS DO 147 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1026 1620 N DO 147 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
    - f0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1026 1080 ) N ;
    - f1 DFFHQNx1_ASAP7_75t_R + PLACED ( 2106 1080 ) N ;
    - u_and AND2x2_ASAP7_75t_R + PLACED ( 3186 1080 ) N ;
    - clkbuf_0_clk BUFx4_ASAP7_75t_R + SOURCE TIMING + PLACED ( 1026 1350 ) FS ;
    - hold1 HB3xp67_ASAP7_75t_R + SOURCE TIMING + PLACED ( 1404 1350 ) FS ;
    - rebuffer7 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 1728 1350 ) FS ;
    - scan_lockup_0 DLLx1_ASAP7_75t_L + PLACED ( 1998 1350 ) FS ;
    - spare_buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 3186 1350 ) FS ;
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
NETS 10 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE SIGNAL ;
    - clknet_0_clk ( clkbuf_0_clk Y ) ( f0 CLK ) ( f1 CLK ) ( scan_lockup_0 CLK ) + USE CLOCK ;
    - d ( PIN d ) ( hold1 A ) + USE SIGNAL ;
    - net1 ( hold1 Y ) ( f0 D ) + USE SIGNAL ;
    - n0 ( f0 QN ) ( u_and A ) ( rebuffer7 A ) + USE SIGNAL ;
    - net2 ( rebuffer7 Y ) ( u_and B ) + USE SIGNAL ;
    - n1 ( u_and Y ) ( f1 D ) + USE SIGNAL ;
    - q ( f1 QN ) ( spare_buffer_0 A ) ( scan_lockup_0 D ) + USE SIGNAL ;
    - net3 ( spare_buffer_0 Y ) ( PIN q ) + USE SIGNAL ;
    - net4 ( scan_lockup_0 Q ) ( PIN so ) + USE SIGNAL ;
END NETS
END DESIGN
