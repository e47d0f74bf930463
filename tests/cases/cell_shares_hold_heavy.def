VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN t ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
ROW ROW_0 asap7sc7p5t 1026 1080 N DO 147 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1026 1350 FS DO 147 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1026 1620 N DO 147 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1026 1890 FS DO 147 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1026 2160 N DO 147 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1026 2430 FS DO 147 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1026 2700 N DO 147 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1026 2970 FS DO 147 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1026 3240 N DO 147 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1026 3510 FS DO 147 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1026 3780 N DO 147 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 1026 4050 FS DO 147 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 1026 4320 N DO 147 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 1026 4590 FS DO 147 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 1026 4860 N DO 147 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 1026 5130 FS DO 147 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 1026 5400 N DO 147 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 1026 5670 FS DO 147 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 1026 5940 N DO 147 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 1026 6210 FS DO 147 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 1026 6480 N DO 147 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 1026 6750 FS DO 147 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 1026 7020 N DO 147 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 1026 7290 FS DO 147 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 1026 7560 N DO 147 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 1026 7830 FS DO 147 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 1026 8100 N DO 147 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 1026 8370 FS DO 147 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 1026 8640 N DO 147 BY 1 STEP 54 0 ;
TRACKS X 116 DO 124 STEP 80 LAYER Pad ;
TRACKS Y 116 DO 124 STEP 80 LAYER Pad ;
TRACKS X 116 DO 124 STEP 80 LAYER M9 ;
TRACKS Y 116 DO 124 STEP 80 LAYER M9 ;
TRACKS X 116 DO 124 STEP 80 LAYER M8 ;
TRACKS Y 116 DO 124 STEP 80 LAYER M8 ;
TRACKS X 16 DO 156 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 156 STEP 64 LAYER M7 ;
TRACKS X 60 DO 207 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 156 STEP 64 LAYER M6 ;
TRACKS X 12 DO 208 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 208 STEP 48 LAYER M5 ;
TRACKS X 45 DO 277 STEP 36 LAYER M4 ;
TRACKS Y 12 DO 208 STEP 48 LAYER M4 ;
TRACKS X 9 DO 278 STEP 36 LAYER M3 ;
TRACKS Y 9 DO 278 STEP 36 LAYER M3 ;
TRACKS X 9 DO 278 STEP 36 LAYER M2 ;
TRACKS X 9 DO 278 STEP 36 LAYER M2 ;
TRACKS X 9 DO 278 STEP 36 LAYER M2 ;
TRACKS X 9 DO 278 STEP 36 LAYER M2 ;
TRACKS X 9 DO 278 STEP 36 LAYER M2 ;
TRACKS X 9 DO 278 STEP 36 LAYER M2 ;
TRACKS X 9 DO 278 STEP 36 LAYER M2 ;
TRACKS Y 45 DO 37 STEP 270 LAYER M2 ;
TRACKS Y 81 DO 37 STEP 270 LAYER M2 ;
TRACKS Y 117 DO 37 STEP 270 LAYER M2 ;
TRACKS Y 153 DO 37 STEP 270 LAYER M2 ;
TRACKS Y 189 DO 37 STEP 270 LAYER M2 ;
TRACKS Y 225 DO 37 STEP 270 LAYER M2 ;
TRACKS Y 270 DO 37 STEP 270 LAYER M2 ;
TRACKS X 9 DO 278 STEP 36 LAYER M1 ;
TRACKS Y 9 DO 278 STEP 36 LAYER M1 ;
COMPONENTS 10 ;
    - f0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1026 4860 ) N ;
    - f1 DFFHQNx1_ASAP7_75t_R + PLACED ( 1026 5130 ) FS ;
    - u_and_0 AND2x2_ASAP7_75t_R + PLACED ( 2106 4860 ) N ;
    - u_and_1 AND2x2_ASAP7_75t_R + PLACED ( 2430 4860 ) N ;
    - u_and_2 AND2x2_ASAP7_75t_R + PLACED ( 2106 5130 ) FS ;
    - u_and_3 AND2x2_ASAP7_75t_R + PLACED ( 2430 5130 ) FS ;
    - hold1 HB4xp67_ASAP7_75t_R + SOURCE TIMING + PLACED ( 1080 5400 ) N ;
    - eco_hold_buf_0 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 1134 4590 ) FS ;
    - eco_hold_buf_1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 1458 4590 ) FS ;
    - scan_crossing_delay5 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 1134 4320 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 5004 ) N ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 4908 ) N ;
    - q + NET q + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 5100 ) N ;
END PINS
NETS 12 ;
    - clk ( PIN clk ) ( f1 CLK ) ( f0 CLK ) + USE SIGNAL ;
    - d ( PIN d ) ( eco_hold_buf_0 A ) + USE SIGNAL ;
    - n1 ( f0 QN ) ( hold1 A ) + USE SIGNAL ;
    - net1 ( hold1 Y ) ( u_and_0 A ) ( u_and_0 B ) + USE SIGNAL ;
    - n2 ( u_and_0 Y ) ( u_and_1 A ) ( u_and_1 B ) + USE SIGNAL ;
    - n3 ( u_and_1 Y ) ( u_and_2 A ) ( u_and_2 B ) + USE SIGNAL ;
    - n4 ( u_and_2 Y ) ( u_and_3 A ) ( u_and_3 B ) + USE SIGNAL ;
    - n5 ( u_and_3 Y ) ( f1 D ) + USE SIGNAL ;
    - net2 ( eco_hold_buf_0 Y ) ( eco_hold_buf_1 A ) + USE SIGNAL ;
    - net3 ( eco_hold_buf_1 Y ) ( scan_crossing_delay5 A ) + USE SIGNAL ;
    - net4 ( scan_crossing_delay5 Y ) ( f0 D ) + USE SIGNAL ;
    - q ( PIN q ) ( f1 QN ) + USE SIGNAL ;
END NETS
END DESIGN
