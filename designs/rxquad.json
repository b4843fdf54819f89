{
  "top": "rxquad",
  "files": [
    "rtl/calcorr_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/dump_engine.sv",
    "rtl/fir4.sv",
    "rtl/lag_accum.sv",
    "rtl/mbist_engine.sv",
    "rtl/readout_resp.sv",
    "rtl/ref_delay.sv",
    "rtl/rx_slice.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/rxquad.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_sample",
      "period_ns": 7.407,
      "target_ns": 7.407
    }
  ],
  "reset": {
    "port": "rst_sample_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_bist_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "calcorr_tb",
    "files": [
      "rtl/calcorr.sv",
      "rtl/cfg_unit.sv",
      "rtl/clock_mux.sv",
      "rtl/crc32_word.sv",
      "rtl/handshake_crossing.sv",
      "rtl/jtag_tap.sv",
      "rtl/link_output.sv",
      "rtl/link_unit.sv",
      "rtl/mbist_ctrl.sv",
      "rtl/packet_decoder.sv",
      "rtl/power_det.sv",
      "rtl/readout_fifo.sv",
      "rtl/readout_seq.sv",
      "rtl/ref_broadcast.sv",
      "rtl/reset_handshake.sv",
      "rtl/reset_sync.sv",
      "rtl/sync_bit.sv",
      "rtl/test_unit.sv",
      "rtl/walsh_seq.sv",
      "rtl/reset_stage.sv",
      "rtl/scan_lockup.sv",
      "tb/calcorr_model.sv",
      "tb/calcorr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_rxquad0",
    "plusargs": [
      "+test=workload",
      "+test=virus",
      "+test=lags",
      "+test=step",
      "+test=resets",
      "+test=reconfig",
      "+test=straddle",
      "+test=badpkt",
      "+test=bist",
      "+test=memfault",
      "+test=backpressure",
      "+test=longdwell"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/calcorr_model.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/rxquad.tcl",
    "sdc": [
      "constraints/rxquad.sdc"
    ]
  },
  "goal": {
    "figure": "bench_walsh_delivered_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
