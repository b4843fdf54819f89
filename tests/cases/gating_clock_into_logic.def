VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rxquad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
COMPONENTS 4 ;
    - gen_receiver\[0\].u_sram.u_gate_read.u_cell sg13g2_slgcp_1 + PLACED ( 20000 3780 ) N ;
    - clkbuf_0_gate_read sg13g2_inv_2 + SOURCE TIMING + PLACED ( 24000 3780 ) N ;
    - gen_receiver\[0\].u_sram.rd_data\[0\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 30000 3780 ) N ;
    - _0100_ sg13g2_and2_1 + PLACED ( 40000 3780 ) N ;
END COMPONENTS
NETS 3 ;
    - clk_sample ( PIN clk_sample ) ( gen_receiver\[0\].u_sram.u_gate_read.u_cell CLK ) + USE CLOCK ;
    - _0001_ ( gen_receiver\[0\].u_sram.u_gate_read.u_cell GCLK ) ( clkbuf_0_gate_read A ) + USE CLOCK ;
    - clknet_0_gate_read ( clkbuf_0_gate_read Y ) ( gen_receiver\[0\].u_sram.rd_data\[0\]$_DFF_P_ CLK )
      ( _0100_ A ) + USE CLOCK ;
END NETS
END DESIGN
