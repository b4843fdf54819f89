VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN calcorr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
COMPONENTS 16 ;
    - u_walsh.u_gate_dwell.u_cell sg13g2_slgcp_1 + PLACED ( 20000 3780 ) N ;
    - clkbuf_0_gate_dwell sg13g2_inv_4 + SOURCE TIMING + PLACED ( 24000 3780 ) N ;
    - clkbuf_1_gate_dwell sg13g2_inv_2 + SOURCE TIMING + PLACED ( 26000 3780 ) N ;
    - u_walsh.dwell\[0\]$_DFFE_PN0P_ sg13g2_sdfrbpq_1 + PLACED ( 30000 3780 ) N ;
    - u_walsh.dwell\[1\]$_DFFE_PN0P_ sg13g2_sdfrbpq_1 + PLACED ( 40000 3780 ) N ;
    - u_walsh.dwell_load$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 50000 3780 ) N ;
    - u_walsh.fe_state\[0\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 60000 3780 ) N ;
    - output1 sg13g2_buf_1 + PLACED ( 70000 3780 ) N ;
    - ANTENNA_1 sg13g2_antennanp + PLACED ( 28000 3780 ) N ;
    - u_fifo\[0\].u_mem RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 100000 20000 ) N ;
    - u_test.u_fifo_clock.u_gate_a.u_cell sg13g2_slgcp_1 + PLACED ( 20000 7560 ) FS ;
    - u_test.u_fifo_clock.u_gate_b.u_cell sg13g2_slgcp_1 + PLACED ( 24000 7560 ) FS ;
    - u_test.u_fifo_clock.u_mux sg13g2_mux2_1 + PLACED ( 28000 7560 ) FS ;
    - u_test.fifo_level\[0\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 32000 7560 ) FS ;
    - input1 sg13g2_buf_1 + PLACED ( 36000 7560 ) FS ;
    - hold1 sg13g2_dlygate4sd3_1 + PLACED ( 40000 7560 ) FS ;
END COMPONENTS
PINS 6 ;
    - clk_sample + NET clk_sample + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 100000 360 ) N ;
    - clk_link + NET clk_link + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 199640 50000 ) N ;
    - link_in_valid + NET link_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 199640 52000 ) N ;
    - fe_state[0] + NET fe_state[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 102000 360 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 50000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 52000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) ( u_walsh.u_gate_dwell.u_cell CLK ) ( u_walsh.fe_state\[0\]$_DFF_PP0_ CLK )
      + ROUTED Metal1 480 + SHAPE FOLLOWPIN ( 0 3780 ) ( 200000 3780 )
      + USE POWER ;
END SPECIALNETS
NETS 14 ;
    - clk_sample ( PIN clk_sample ) ( u_walsh.u_gate_dwell.u_cell CLK )
      ( u_walsh.fe_state\[0\]$_DFF_PP0_ CLK ) ( u_walsh.dwell_load$_DFF_PP0_ CLK )
      ( u_test.u_fifo_clock.u_gate_b.u_cell CLK ) + USE CLOCK
      + ROUTED Metal2 ( 100000 360 ) ( * 3780 ) via1_1
      NEW Metal1 ( 20000 3780 ) ( 60000 * ) ;
    - clk_link ( PIN clk_link ) ( u_test.u_fifo_clock.u_gate_a.u_cell CLK ) + USE CLOCK ;
    - u_walsh.dwell_load ( u_walsh.dwell_load$_DFF_PP0_ Q ) ( u_walsh.u_gate_dwell.u_cell GATE ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_walsh.u_gate_dwell.u_cell SCE ) ( u_walsh.dwell\[0\]$_DFFE_PN0P_ SCE )
      ( u_walsh.dwell\[1\]$_DFFE_PN0P_ SCE ) ( u_walsh.fe_state\[0\]$_DFF_PP0_ SCE ) + USE SIGNAL ;
    - _0001_ ( u_walsh.u_gate_dwell.u_cell GCLK ) ( clkbuf_0_gate_dwell A ) + USE CLOCK ;
    - clknet_0_gate_dwell ( clkbuf_0_gate_dwell Y ) ( clkbuf_1_gate_dwell A ) + USE CLOCK ;
    - clknet_1_gate_dwell ( clkbuf_1_gate_dwell Y ) ( u_walsh.dwell\[0\]$_DFFE_PN0P_ CLK )
      ( u_walsh.dwell\[1\]$_DFFE_PN0P_ CLK ) ( ANTENNA_1 A ) ( u_fifo\[0\].u_mem B_CLK ) + USE CLOCK ;
    - u_walsh.fe_state\[0\] ( u_walsh.fe_state\[0\]$_DFF_PP0_ Q ) ( output1 A ) ( u_walsh.dwell\[0\]$_DFFE_PN0P_ D ) + USE SIGNAL ;
    - fe_state[0] ( PIN fe_state[0] ) ( output1 X ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_walsh.dwell\[1\]$_DFFE_PN0P_ Q ) + USE SIGNAL ;
    - _0002_ ( u_test.u_fifo_clock.u_gate_a.u_cell GCLK ) ( u_test.u_fifo_clock.u_mux A0 ) + USE CLOCK ;
    - _0003_ ( u_test.u_fifo_clock.u_gate_b.u_cell GCLK ) ( u_test.u_fifo_clock.u_mux A1 ) + USE CLOCK ;
    - link_in_valid ( PIN link_in_valid ) ( input1 A ) + USE SIGNAL ;
    - _0004_ ( input1 X ) ( hold1 A ) ( u_test.fifo_level\[0\]$_DFF_P_ D ) + USE SIGNAL ;
END NETS
END DESIGN
