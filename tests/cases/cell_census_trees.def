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
    - f0 SDFHx1_ASAP7_75t_R + PLACED ( 1026 1080 ) N ;
    - f1 SDFHx1_ASAP7_75t_R + PLACED ( 2646 1080 ) N ;
    - u_and AND2x2_ASAP7_75t_R + PLACED ( 4266 1080 ) N ;
    - clkbuf_0_clk BUFx4_ASAP7_75t_R + SOURCE TIMING + PLACED ( 1026 1350 ) FS ;
    - rebuffer3 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 1404 1350 ) FS ;
    - rebuffer1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 1728 1350 ) FS ;
    - load_slew2 INVx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 2052 1350 ) FS ;
    - scan_en_buffer_0_0 INVx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 2376 1350 ) FS ;
    - rebuffer7 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 2700 1350 ) FS ;
    - hold1 HB3xp67_ASAP7_75t_R + SOURCE TIMING + PLACED ( 3024 1350 ) FS ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 1200 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 1400 ) N ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 1600 ) N ;
    - si + NET si + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 1800 ) N ;
    - q + NET q + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 9958 1200 ) N ;
END PINS
NETS 14 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE SIGNAL ;
    - clknet_0_clk ( clkbuf_0_clk Y ) ( rebuffer3 A ) + USE CLOCK ;
    - net3 ( rebuffer3 Y ) ( f0 CLK ) ( f1 CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( rebuffer1 A ) + USE SIGNAL ;
    - net1 ( rebuffer1 Y ) ( load_slew2 A ) ( f0 SE ) + USE SIGNAL ;
    - net2 ( load_slew2 Y ) ( scan_en_buffer_0_0 A ) + USE SIGNAL ;
    - scan_en_0_0 ( scan_en_buffer_0_0 Y ) ( f1 SE ) + USE SIGNAL ;
    - d ( PIN d ) ( hold1 A ) + USE SIGNAL ;
    - net4 ( hold1 Y ) ( f0 D ) + USE SIGNAL ;
    - si ( PIN si ) ( f0 SI ) + USE SIGNAL ;
    - n0 ( f0 QN ) ( u_and A ) ( rebuffer7 A ) ( f1 SI ) + USE SIGNAL ;
    - net7 ( rebuffer7 Y ) ( u_and B ) + USE SIGNAL ;
    - n1 ( u_and Y ) ( f1 D ) + USE SIGNAL ;
    - q ( f1 QN ) ( PIN q ) + USE SIGNAL ;
END NETS
END DESIGN
