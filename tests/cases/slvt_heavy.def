# SLVT case: two of four logic cells in SLVT, beside a tap, fill and a macro that are not counted
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pbx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 48000 30000 ) ;
COMPONENTS 9 ;
    - buffer_0 BUFx2_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
    - buffer_1 BUFx2_ASAP7_75t_SL + PLACED ( 1620 1080 ) N ;
    - inverter_0 INVx1_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
    - nand_0 NAND2xp5_ASAP7_75t_R + PLACED ( 2700 1080 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 540 1080 ) N ;
    - fill_0 FILLERxp5_ASAP7_75t_SL + PLACED ( 3240 1080 ) N ;
    - fill_1 FILLERxp5_ASAP7_75t_SL + PLACED ( 3294 1080 ) N ;
    - decap_0 DECAPx2_ASAP7_75t_SL + PLACED ( 3348 1080 ) N ;
    - store_0 fakeregfile_64x64 + FIXED ( 10800 1080 ) N ;
END COMPONENTS
END DESIGN
