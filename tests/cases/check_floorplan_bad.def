VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rxquad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1104000 800000 ) ;
ROW ROW_0 CoreSite 3840 3780 N DO 2284 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 3840 790020 FS DO 2284 BY 1 STEP 480 0 ;
COMPONENTS 7 ;
    - u_slice0/u_mem RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 10000 100000 ) N ;
    - u_slice1/u_mem RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 10000 300000 ) N + HALO 3000 3000 6000 3000 ;
    - u_slice2/u_mem RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 10000 500000 ) S + HALO 3000 3000 6000 3000 ;
    - u_slice3/u_mem RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 800000 100000 ) W + HALO 3000 3000 6000 3000 ;
    - chain0_first sg13g2_sdfrbpq_1 + PLACED ( 20000 3780 ) N ;
    - chain0_last sg13g2_sdfrbpq_1 + PLACED ( 40000 3780 ) N ;
    - lost_flop sg13g2_sdfrbpq_1 + PLACED ( 60000 3780 ) N ;
END COMPONENTS
PINS 5 ;
    - clk_sample + NET clk_sample + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 100000 360 ) N ;
    - rx_data[0] + NET rx_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 200000 799640 ) N ;
    - aligned_data[31] + NET aligned_data[31] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER TopMetal1 ( -100 -360 ) ( 100 360 ) + FIXED ( 100000 799640 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 50000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 60000 ) N ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 7000 97000 ) ( 150000 806000 ) ;
END BLOCKAGES
NETS 5 ;
    - read_data ( u_slice0/u_mem A_DOUT[0] ) ( u_slice3/u_mem A_DOUT[0] ) ( chain0_first D ) + USE SIGNAL ;
    - write_data ( chain0_last Q ) ( u_slice1/u_mem B_DIN[0] ) ( u_slice2/u_mem B_DIN[0] ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain0_first SCD ) + USE SIGNAL ;
    - chain0_link ( chain0_first Q ) ( chain0_last SCD ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( chain0_last Q ) + USE SIGNAL ;
END NETS
END DESIGN
