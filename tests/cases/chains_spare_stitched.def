# Scan chain case: a spare scan flop stitched into a CORE chain
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pbx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 13500 ) ;
COMPONENTS 7 ;
    - u_core_occ.u_clock_or.u_cell OR2x2_ASAP7_75t_SL + PLACED ( 8640 6480 ) N ;
    - u_ring_occ.u_clock_or.u_cell OR2x2_ASAP7_75t_SL + PLACED ( 12960 6480 ) N ;
    - clkbuf_core_0 BUFx4_ASAP7_75t_SL + PLACED ( 4320 8640 ) N ;
    - core_a SDFHx1_ASAP7_75t_L + PLACED ( 2160 10800 ) N ;
    - spare_0_1_3_sdfhx1 SDFHx1_ASAP7_75t_L + PLACED ( 10800 4320 ) N ;
    - ring_b SDFHx1_ASAP7_75t_L + PLACED ( 17280 4320 ) N ;
    - u_reset.u_ring_sync.first_stage$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 15120 2160 ) N ;
END COMPONENTS
PINS 8 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_core_in[0] + NET scan_core_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_core_out[0] + NET spare_0_1_3_sdfhx1_scan_out + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_ring_in[0] + NET scan_ring_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_ring_out[0] + NET ring_b_scan_out + DIRECTION OUTPUT + USE SIGNAL ;
    - ring_rst_n + NET ring_rst_n + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 11 ;
    - core_clk ( PIN core_clk ) ( u_core_occ.u_clock_or.u_cell A ) + USE SIGNAL ;
    - ring_clk ( PIN ring_clk ) ( u_ring_occ.u_clock_or.u_cell A ) + USE SIGNAL ;
    - core_clock_root ( u_core_occ.u_clock_or.u_cell Y ) ( clkbuf_core_0 A ) + USE CLOCK ;
    - core_leaf ( clkbuf_core_0 Y ) ( core_a CLK ) + USE CLOCK ;
    - ring_clock_root ( u_ring_occ.u_clock_or.u_cell Y ) ( spare_0_1_3_sdfhx1 CLK ) ( ring_b CLK )
      ( u_reset.u_ring_sync.first_stage$_DFF_P_ CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( core_a SE ) ( spare_0_1_3_sdfhx1 SE ) ( ring_b SE ) + USE SIGNAL ;
    - scan_core_in[0] ( PIN scan_core_in[0] ) ( core_a SI ) + USE SIGNAL ;
    - core_a_scan_out ( core_a QN ) ( spare_0_1_3_sdfhx1 SI ) + USE SIGNAL ;
    - spare_0_1_3_sdfhx1_scan_out ( spare_0_1_3_sdfhx1 QN ) ( PIN scan_core_out[0] ) + USE SIGNAL ;
    - scan_ring_in[0] ( PIN scan_ring_in[0] ) ( ring_b SI ) + USE SIGNAL ;
    - ring_b_scan_out ( ring_b QN ) ( PIN scan_ring_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
