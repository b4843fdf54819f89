+define+FUNCTIONAL
rtl/calcorr_pkg.sv
rtl/cfg_unit.sv
rtl/clock_gate.sv
rtl/clock_mux.sv
rtl/crc32_word.sv
rtl/dump_engine.sv
rtl/fir4.sv
rtl/handshake_crossing.sv
rtl/jtag_tap.sv
rtl/lag_accum.sv
rtl/link_output.sv
rtl/link_unit.sv
rtl/mbist_ctrl.sv
rtl/mbist_engine.sv
rtl/packet_decoder.sv
rtl/power_det.sv
rtl/readout_fifo.sv
rtl/readout_resp.sv
rtl/readout_seq.sv
rtl/ref_broadcast.sv
rtl/ref_delay.sv
rtl/reset_handshake.sv
rtl/reset_stage.sv
rtl/reset_sync.sv
rtl/rx_slice.sv
rtl/rxquad.sv
rtl/scan_lockup.sv
rtl/sram_2p_256x32.sv
rtl/sync_bit.sv
rtl/test_unit.sv
rtl/walsh_seq.sv
rtl/calcorr.sv
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
tb/sram_fault_pkg.sv
tb/calcorr_model.sv
tb/calcorr_tb.sv
