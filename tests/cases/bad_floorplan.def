VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bluestem_pcc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2000000 2000000 ) ;
COMPONENTS 6 ;
    - capture_0 RM_IHPSG13_1P_512x32_c2_bm_bist + PLACED ( 800000 30000 ) N ;
    - ack_crossing.stage1 sg13g2_sdfrbpq_1 + PLACED ( 100000 1500000 ) N ;
    - ack_crossing.stage2 sg13g2_sdfrbpq_1 + PLACED ( 120000 1500000 ) N ;
    - status_flag sg13g2_sdfrbpq_1 + PLACED ( 140000 1500000 ) N ;
    - reset_sync.stage1 sg13g2_sdfrbpq_1 + PLACED ( 160000 1500000 ) N ;
    - spare_flag sg13g2_sdfrbpq_1 + PLACED ( 180000 1500000 ) N ;
END COMPONENTS
PINS 4 ;
    - lane_i_clk + NET lane_i_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -150 -150 ) ( 150 150 )
        + PLACED ( 1999850 1000000 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -150 -150 ) ( 150 150 )
        + PLACED ( 1000000 150 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -150 -150 ) ( 150 150 )
        + PLACED ( 1100000 150 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -150 -150 ) ( 150 150 )
        + PLACED ( 1110000 150 ) N ;
END PINS
NETS 7 ;
    - lane_i_clk ( PIN lane_i_clk ) ( status_flag CLK ) ;
    - clk_core ( PIN clk_core ) ( ack_crossing.stage1 CLK ) ( ack_crossing.stage2 CLK ) ( reset_sync.stage1 CLK )
      ( spare_flag CLK ) ;
    - scan_in[4] ( PIN scan_in[4] ) ( ack_crossing.stage1 SCD ) ;
    - ack_stage1 ( ack_crossing.stage1 Q ) ( ack_crossing.stage2 D ) ( status_flag SCD ) ;
    - status ( status_flag Q )
      + ROUTED TopMetal1 ( 1200000 600000 ) ( 1300000 * ) ;
    - ack_synced ( ack_crossing.stage2 Q ) ( reset_sync.stage1 SCD ) ;
    - scan_out[4] ( PIN scan_out[4] ) ;
END NETS
END DESIGN
