VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN calcorr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
COMPONENTS 5 ;
    - u_test.u_fifo_clock.u_gate_a.u_cell sg13g2_slgcp_1 + PLACED ( 20000 7560 ) FS ;
    - u_test.u_fifo_clock.u_gate_b.u_cell sg13g2_slgcp_1 + PLACED ( 24000 7560 ) FS ;
    - u_test.u_fifo_clock.u_mux sg13g2_mux2_1 + PLACED ( 28000 7560 ) FS ;
    - clkbuf_0_fifo_clock sg13g2_buf_8 + SOURCE TIMING + PLACED ( 30000 7560 ) FS ;
    - u_test.fifo_level\[0\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 32000 7560 ) FS ;
END COMPONENTS
NETS 6 ;
    - clk_sample ( PIN clk_sample ) ( u_test.u_fifo_clock.u_gate_b.u_cell CLK ) + USE CLOCK ;
    - clk_link ( PIN clk_link ) ( u_test.u_fifo_clock.u_gate_a.u_cell CLK ) + USE CLOCK ;
    - _0001_ ( u_test.u_fifo_clock.u_gate_a.u_cell GCLK ) ( clkbuf_0_fifo_clock A ) + USE CLOCK ;
    - clknet_0_fifo_clock ( clkbuf_0_fifo_clock X ) ( u_test.u_fifo_clock.u_mux A0 ) + USE CLOCK ;
    - _0002_ ( u_test.u_fifo_clock.u_gate_b.u_cell GCLK ) ( u_test.u_fifo_clock.u_mux A1 ) + USE CLOCK ;
    - fifo_clock ( u_test.u_fifo_clock.u_mux X ) ( u_test.fifo_level\[0\]$_DFF_P_ CLK ) + USE CLOCK ;
END NETS
END DESIGN
