VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rule_check_small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 40000 ) ;
NONDEFAULTRULES 2 ;
    - CLK_S2
      + LAYER M1 WIDTH 18 SPACING 36
      + LAYER M2 WIDTH 18 SPACING 36
      + LAYER M3 WIDTH 18 SPACING 36
      + LAYER M4 WIDTH 24 SPACING 48
      + LAYER M5 WIDTH 24 SPACING 48
      + LAYER M6 WIDTH 32 SPACING 64
      + LAYER M7 WIDTH 32 SPACING 64
      + LAYER M8 WIDTH 40
      + LAYER M9 WIDTH 40
      + LAYER Pad WIDTH 40
    ;
    - QUIET_S3
      + LAYER M1 WIDTH 18 SPACING 54
      + LAYER M2 WIDTH 18 SPACING 54
      + LAYER M3 WIDTH 18 SPACING 54
      + LAYER M4 WIDTH 24 SPACING 72
      + LAYER M5 WIDTH 24 SPACING 72
      + LAYER M6 WIDTH 32 SPACING 96
      + LAYER M7 WIDTH 32 SPACING 96
      + LAYER M8 WIDTH 40
      + LAYER M9 WIDTH 40
      + LAYER Pad WIDTH 40
    ;
END NONDEFAULTRULES
COMPONENTS 9 ;
    - clock_root BUFx4_ASAP7_75t_R + PLACED ( 2000 10000 ) N ;
    - u_reset.sync_q DFFHQNx1_ASAP7_75t_L + PLACED ( 2000 20000 ) FS ;
    - data_source DFFHQNx1_ASAP7_75t_L + PLACED ( 2000 30000 ) N ;
    - reset_buffer BUFx4_ASAP7_75t_R + PLACED ( 20000 20000 ) FS ;
    - reset_inverter INVx3_ASAP7_75t_R + PLACED ( 35000 20000 ) FS ;
    - data_buffer BUFx2_ASAP7_75t_R + PLACED ( 25000 30000 ) N ;
    - flop_a ASYNC_DFFHx2_ASAP7_75t_R + PLACED ( 50000 15000 ) N ;
    - flop_b ASYNC_DFFHx2_ASAP7_75t_R + PLACED ( 50000 25000 ) N ;
    - other_driver BUFx2_ASAP7_75t_R + PLACED ( 10000 35000 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M4 ( -12 -24 ) ( 12 24 )
        + PLACED ( 0 10100 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -24 ) ( 12 24 )
        + PLACED ( 0 20100 ) N ;
    - tdi + NET tdi + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -24 ) ( 12 24 )
        + PLACED ( 0 35100 ) N ;
END PINS
NETS 10 ;
    - clk ( PIN clk ) ( clock_root A ) + USE CLOCK + NONDEFAULTRULE CLK_S2
      + ROUTED M4 ( 0 10100 ) ( 2100 * )
      NEW M3 TAPER ( 2100 10100 ) ( * 10150 )
      NEW M3 ( 2100 10100 ) VIA34
      NEW M2 TAPER ( 2100 10150 ) VIA23
      NEW M1 TAPER ( 2100 10150 ) VIA12 ;
    - clk_leaf ( clock_root Y ) ( u_reset.sync_q CLK ) ( data_source CLK ) ( flop_a CLK ) ( flop_b CLK )
      + USE CLOCK + NONDEFAULTRULE CLK_S2
      + ROUTED M5 ( 2300 10100 ) ( * 30100 )
      NEW M4 ( 2300 15100 ) ( 49900 * )
      NEW M4 TAPER ( 49900 15100 ) ( 50100 * )
      NEW M4 TAPER ( 50100 15100 ) RECT ( -12 -12 12 12 )
      NEW M5 ( 50100 15100 ) ( * 25100 )
      NEW M4 ( 2300 10100 ) VIA45
      NEW M4 ( 2300 15100 ) VIA45
      NEW M4 ( 50100 15100 ) VIA45
      NEW M3 ( 2300 10100 ) ( * 10150 )
      NEW M3 ( 2300 20100 ) ( * 20150 )
      NEW M3 ( 2300 30100 ) ( * 30150 )
      NEW M3 ( 50100 25100 ) ( * 25150 )
      NEW M3 ( 2300 10100 ) VIA34
      NEW M3 ( 2300 20100 ) VIA34
      NEW M3 ( 2300 30100 ) VIA34
      NEW M3 ( 50100 25100 ) VIA34
      NEW M2 ( 2300 10150 ) VIA23
      NEW M2 ( 2300 20150 ) VIA23
      NEW M2 ( 2300 30150 ) VIA23
      NEW M2 ( 50100 25150 ) VIA23 ;
    - u_reset.sync_q_n ( u_reset.sync_q QN ) ( reset_buffer A ) + USE SIGNAL + NONDEFAULTRULE QUIET_S3
      + ROUTED M6 ( 2400 20100 ) ( 20100 * )
      NEW M3 ( 2400 20100 ) ( * 20200 )
      NEW M3 ( 20100 20100 ) ( * 20200 )
      NEW M5 ( 2400 20100 ) VIA56
      NEW M5 ( 20100 20100 ) VIA56
      NEW M4 ( 2400 20100 ) VIA45
      NEW M4 ( 20100 20100 ) VIA45
      NEW M3 ( 2400 20100 ) VIA34
      NEW M3 ( 20100 20100 ) VIA34 ;
    - reset_n1 ( reset_buffer Y ) ( reset_inverter A ) + USE SIGNAL + NONDEFAULTRULE QUIET_S3
      + ROUTED M6 ( 20300 20100 ) ( 35100 * )
      NEW M5 ( 20300 20100 ) VIA56
      NEW M5 ( 35100 20100 ) VIA56
      NEW M4 ( 20300 20100 ) VIA45
      NEW M4 ( 35100 20100 ) VIA45 ;
    - reset_n2 ( reset_inverter Y ) ( flop_a RESET ) ( flop_b RESET ) + USE SIGNAL + NONDEFAULTRULE QUIET_S3
      + ROUTED M6 ( 35300 20100 ) ( 50200 * )
      NEW M7 ( 50200 15200 ) ( * 25200 )
      NEW M6 ( 50200 15200 ) ( * 15216 )
      NEW M6 ( 50200 20100 ) VIA67
      NEW M6 ( 50200 15200 ) VIA67
      NEW M6 ( 50200 25200 ) VIA67
      NEW M5 ( 35300 20100 ) VIA56
      NEW M5 ( 50200 15200 ) VIA56
      NEW M5 ( 50200 25200 ) VIA56 ;
    - data\[0\] ( data_source QN ) ( data_buffer A ) + USE SIGNAL + NONDEFAULTRULE QUIET_S3
      + ROUTED M4 ( 2400 30100 ) ( 25100 * )
      NEW M3 ( 2400 30100 ) VIA34
      NEW M3 ( 25100 30100 ) VIA34 ;
    - data_b ( data_buffer Y ) ( flop_b D ) + USE SIGNAL + NONDEFAULTRULE QUIET_S3
      + ROUTED M6 ( 25300 30100 ) ( 50300 * )
      NEW M5 ( 50300 30100 ) ( * 25300 )
      NEW M5 ( 25300 30100 ) VIA56
      NEW M5 ( 50300 30100 ) VIA56
      NEW M4 ( 25300 30100 ) VIA45
      NEW M4 ( 50300 25300 ) VIA45 ;
    - tdi ( PIN tdi ) ( other_driver A ) + USE SIGNAL + NONDEFAULTRULE QUIET_S3
      + ROUTED M7 ( 100 35100 ) ( * 35200 )
      NEW M6 ( 100 35200 ) ( 10100 * )
      NEW M4 ( 0 35100 ) ( 100 * )
      NEW M6 ( 100 35200 ) VIA67
      NEW M4 ( 100 35100 ) VIA45
      NEW M5 ( 100 35100 ) VIA56
      NEW M5 ( 10100 35200 ) VIA56
      NEW M4 ( 10100 35200 ) VIA45 ;
    - other ( other_driver Y ) ( flop_a SET ) + USE SIGNAL
      + ROUTED M2 ( 10300 35100 ) ( 50100 * )
      NEW M3 ( 50100 35100 ) ( * 15300 )
      NEW M2 ( 50100 35100 ) VIA23 ;
    - rst_n ( PIN rst_n ) ( u_reset.sync_q D ) + USE SIGNAL
      + ROUTED M4 ( 0 20100 ) ( 2200 * )
      NEW M3 ( 2200 20100 ) VIA34 ;
END NETS
END DESIGN
