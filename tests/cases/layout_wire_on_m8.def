# Layout case: one signal wire on M8 and one on M1
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pbx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3456 2160 ) ;
ROW ROW_0 asap7sc7p5t 270 270 N DO 54 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 270 540 FS DO 54 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 270 810 N DO 54 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 270 1080 FS DO 54 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 270 1350 N DO 54 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 270 1620 FS DO 54 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
    - flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 378 270 ) N ;
    - flop_1 SDFHx1_ASAP7_75t_L + PLACED ( 378 540 ) FS ;
    - flop_2 SDFHx1_ASAP7_75t_L + PLACED ( 378 810 ) N ;
    - flop_3 SDFHx1_ASAP7_75t_L + PLACED ( 378 1080 ) FS ;
    - flop_4 SDFHx1_ASAP7_75t_L + PLACED ( 378 1350 ) N ;
    - flop_5 SDFHx1_ASAP7_75t_L + PLACED ( 378 1620 ) FS ;
    - buffer_0 BUFx4_ASAP7_75t_R + PLACED ( 1782 270 ) N ;
    - buffer_1 BUFx4_ASAP7_75t_R + PLACED ( 1782 540 ) FS ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 270 270 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + FIXED ( 270 540 ) FS ;
END COMPONENTS
PINS 1 ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + PLACED ( 0 1012 ) N ;
END PINS
NETS 3 ;
    - data_in ( PIN data_in ) ( buffer_0 A ) + USE SIGNAL
      + ROUTED M4 ( 0 1012 ) ( 1900 * ) VIA34
      NEW M3 ( 1900 1012 ) ( 1900 400 ) VIA23
      NEW M2 ( 1900 400 ) ( 1850 * ) VIA12
      NEW M1 ( 1850 400 ) RECT ( -9 -30 9 30 ) ;
    - high_net ( buffer_0 Y ) ( flop_0 D ) + USE SIGNAL
      + ROUTED M2 ( 2000 405 ) ( 2400 * ) VIA23
      NEW M3 ( 2400 405 ) ( 2400 1300 ) VIA34
      NEW M4 ( 2400 1300 ) ( 1000 * ) VIA45
      NEW M5 ( 1000 1300 ) ( 1000 1200 ) VIA56
      NEW M6 ( 1000 1200 ) VIA67
      NEW M7 ( 1000 1200 ) VIA78
      NEW M8 ( 1000 1200 ) ( 600 * ) VIA78 ;
    - low_net ( buffer_1 Y ) ( flop_1 D ) + USE SIGNAL
      + ROUTED M1 ( 1850 600 ) ( 1850 900 ) VIA12
      NEW M2 ( 1850 900 ) ( 700 * ) ;
END NETS
END DESIGN
