VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kdp_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 2000000 ) ( 1000000 2000000 ) ( 1000000 1000000 ) ( 2000000 1000000 ) ( 2000000 0 ) ;
ROW ROW_0 CoreSite 10080 1500000 N DO 3000 BY 1 STEP 480 0 ;
COMPONENTS 22 ;
    - u_tile0 kdp_tile + FIXED ( 1100000 400000 ) E ;
    - u_tile1 kdp_tile + FIXED ( 1500000 400000 ) N ;
    - u_tile2 kdp_tile + FIXED ( 100000 1100000 ) N ;
    - u_tile3 kdp_tile + FIXED ( 420000 1100000 ) N ;
    - u_tile4 kdp_tile + FIXED ( 100000 1500000 ) N ;
    - u_tile5 kdp_tile + FIXED ( 440000 1500000 ) N ;
    - u_feeder0.u_sram.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 1100000 10000 ) N ;
    - u_feeder1.u_sram.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 1500000 10000 ) E ;
    - u_feeder0.capture_data\[0\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 1200000 350000 ) N ;
    - stray sg13g2_buf_1 + PLACED ( 1500000 1500000 ) N ;
    - u_turn_delay.u_sram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 100000 10000 ) N ;
    - spare sg13g2_buf_1 + PLACED ( 600000 600000 ) N ;
    - spare_g00_flop_0 sg13g2_sdfrbpq_1 + PLACED ( 600000 400000 ) N ;
    - spare_g00_nand2_0 sg13g2_nand2_1 + PLACED ( 620000 400000 ) N ;
    - spare_g00_tie_0 sg13g2_tielo + PLACED ( 640000 400000 ) N ;
    - spare_g01_tie_0 sg13g2_tielo + PLACED ( 300000 1500000 ) N ;
    - spare_g02_tie_0 sg13g2_tielo + PLACED ( 320000 1500000 ) N ;
    - u_collector.u_gate0.u_cell sg13g2_slgcp_1 + PLACED ( 700000 400000 ) N ;
    - group0_hold_q$_DFF_PN1_ sg13g2_sdfrbpq_1 + PLACED ( 200000 300000 ) N ;
    - u_group0_reset._01_ sg13g2_mux2_1 + PLACED ( 1200000 380000 ) N ;
    - u_group0_reset.u_sync.first_stage$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 1220000 380000 ) N ;
    - u_group0_reset.u_sync.second_stage$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 700000 700000 ) N ;
END COMPONENTS
PINS 4 ;
    - slice_data[0] + NET slice_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 300000 500 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 800000 ) N ;
    - dac_word0[0] + NET dac_word0[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal1 ( -100 -500 ) ( 100 500 )
        + FIXED ( 1300000 999500 ) N ;
    - ctl_hold + NET ctl_hold + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 600000 500 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED TopMetal2 4000 + SHAPE STRIPE ( 10000 1800000 ) ( 1990000 1800000 ) ;
END SPECIALNETS
NETS 11 ;
    - slice_data[0] ( PIN slice_data[0] ) ( spare A ) + USE SIGNAL
      + ROUTED TopMetal1 ( 300000 500 ) ( * 600000 ) ;
    - clk ( PIN clk ) ( u_feeder0.capture_data\[0\]$_DFF_PN0_ CLK ) ( u_collector.u_gate0.u_cell CLK ) + USE SIGNAL
      + ROUTED Metal2 ( 1600000 100000 ) ( * 900000 ) ;
    - capture ( u_feeder0.u_sram.u_macro A_DOUT[0] ) ( u_feeder0.capture_data\[0\]$_DFF_PN0_ D ) + USE SIGNAL ;
    - dac_word0[0] ( PIN dac_word0[0] ) + USE SIGNAL ;
    - gated_clock ( u_collector.u_gate0.u_cell GCLK ) ( spare_g00_flop_0 CLK ) + USE SIGNAL ;
    - spare_g00_low_0 ( spare_g00_tie_0 L_LO ) ( spare_g00_nand2_0 A ) + USE SIGNAL ;
    - stray_out ( stray X ) ( spare_g00_nand2_0 B ) + USE SIGNAL ;
    - far_hold ( group0_hold_q$_DFF_PN1_ Q ) ( u_tile0 hold ) + USE SIGNAL ;
    - group0_rst_n ( u_group0_reset._01_ X ) ( u_tile0 rst_n ) + USE SIGNAL ;
    - group0_synchronized ( u_group0_reset.u_sync.second_stage$_DFF_P_ Q ) ( u_group0_reset._01_ A0 ) + USE SIGNAL ;
    - group0_first ( u_group0_reset.u_sync.first_stage$_DFF_P_ Q ) ( u_group0_reset.u_sync.second_stage$_DFF_P_ D ) + USE SIGNAL ;
END NETS
END DESIGN
