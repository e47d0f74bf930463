VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN t ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4860 3240 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 50 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 50 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 50 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 50 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - TAP_TAPCELL_ROW_0_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1080 ) N ;
    - TAP_TAPCELL_ROW_2_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1620 ) N ;
    - f0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1188 1080 ) N ;
    - f1 DFFHQNx1_ASAP7_75t_R + PLACED ( 2268 1080 ) N ;
    - f2 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1350 ) FS ;
    - f3 DFFHQNx1_ASAP7_75t_R + PLACED ( 1188 1620 ) N ;
    - f4 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1890 ) FS ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 1404 ) N ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 1212 ) N ;
    - q + NET q + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 4818 1404 ) N ;
END PINS
NETS 6 ;
    - clk ( PIN clk ) ( f0 CLK ) ( f1 CLK ) ( f2 CLK ) ( f3 CLK ) ( f4 CLK ) + USE SIGNAL ;
    - d ( PIN d ) ( f0 D ) + USE SIGNAL ;
    - n0 ( f0 QN ) ( f1 D ) + USE SIGNAL ;
    - n1 ( f1 QN ) ( f2 D ) + USE SIGNAL ;
    - n2 ( f2 QN ) ( f3 D ) + USE SIGNAL ;
    - n3 ( f3 QN ) ( f4 D ) ( PIN q ) + USE SIGNAL ;
END NETS
END DESIGN
