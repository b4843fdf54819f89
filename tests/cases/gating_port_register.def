VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN calcorr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
COMPONENTS 6 ;
    - u_walsh.u_gate_state.u_cell sg13g2_slgcp_1 + PLACED ( 20000 3780 ) N ;
    - clkbuf_0_gate_state sg13g2_buf_4 + SOURCE TIMING + PLACED ( 24000 3780 ) N ;
    - u_walsh.state_load$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 30000 3780 ) N ;
    - u_walsh.fe_state\[0\]$_DFFE_PN0P_ sg13g2_sdfrbpq_1 + PLACED ( 40000 3780 ) N ;
    - u_walsh.fe_state\[1\]$_DFFE_PN0P_ sg13g2_sdfrbpq_1 + PLACED ( 50000 3780 ) N ;
    - output1 sg13g2_buf_1 + PLACED ( 60000 3780 ) N ;
END COMPONENTS
PINS 3 ;
    - clk_sample + NET clk_sample + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 100000 360 ) N ;
    - fe_state[0] + NET fe_state[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 102000 360 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 50000 ) N ;
END PINS
NETS 7 ;
    - clk_sample ( PIN clk_sample ) ( u_walsh.u_gate_state.u_cell CLK ) ( u_walsh.state_load$_DFF_PP0_ CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( u_walsh.u_gate_state.u_cell SCE ) + USE SIGNAL ;
    - u_walsh.state_load ( u_walsh.state_load$_DFF_PP0_ Q ) ( u_walsh.u_gate_state.u_cell GATE ) + USE SIGNAL ;
    - _0001_ ( u_walsh.u_gate_state.u_cell GCLK ) ( clkbuf_0_gate_state A ) + USE CLOCK ;
    - clknet_0_gate_state ( clkbuf_0_gate_state X ) ( u_walsh.fe_state\[0\]$_DFFE_PN0P_ CLK )
      ( u_walsh.fe_state\[1\]$_DFFE_PN0P_ CLK ) + USE CLOCK ;
    - u_walsh.fe_state\[0\] ( u_walsh.fe_state\[0\]$_DFFE_PN0P_ Q ) ( output1 A ) + USE SIGNAL ;
    - fe_state[0] ( PIN fe_state[0] ) ( output1 X ) + USE SIGNAL ;
END NETS
END DESIGN
