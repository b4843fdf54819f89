{
  "top": "calcorr",
  "files": [
    "build/eco/src/rtl/calcorr_pkg.sv",
    "build/eco/src/rtl/calcorr.sv",
    "build/eco/src/rtl/cfg_unit.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/clock_mux.sv",
    "build/eco/src/rtl/crc32_word.sv",
    "build/eco/src/rtl/dump_engine.sv",
    "build/eco/src/rtl/fir4.sv",
    "build/eco/src/rtl/handshake_crossing.sv",
    "build/eco/src/rtl/jtag_tap.sv",
    "build/eco/src/rtl/lag_accum.sv",
    "build/eco/src/rtl/link_output.sv",
    "build/eco/src/rtl/link_unit.sv",
    "build/eco/src/rtl/mbist_ctrl.sv",
    "build/eco/src/rtl/mbist_engine.sv",
    "build/eco/src/rtl/packet_decoder.sv",
    "build/eco/src/rtl/power_det.sv",
    "build/eco/src/rtl/readout_fifo.sv",
    "build/eco/src/rtl/readout_resp.sv",
    "build/eco/src/rtl/readout_seq.sv",
    "build/eco/src/rtl/ref_broadcast.sv",
    "build/eco/src/rtl/ref_delay.sv",
    "build/eco/src/rtl/reset_handshake.sv",
    "build/eco/src/rtl/reset_stage.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/rx_slice.sv",
    "build/eco/src/rtl/rxquad.sv",
    "build/eco/src/rtl/scan_lockup.sv",
    "build/eco/src/rtl/sram_2p_256x32.sv",
    "build/eco/src/rtl/sync_bit.sv",
    "build/eco/src/rtl/test_unit.sv",
    "build/eco/src/rtl/walsh_seq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_sample",
      "period_ns": 7.407,
      "target_ns": 7.407
    },
    {
      "port": "clk_link",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_sample_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_link_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "calcorr_tb",
    "files": [
      "build/eco/src/tb/calcorr_model.sv",
      "build/eco/src/tb/calcorr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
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
      "+test=backpressure",
      "+test=longdwell"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/src/tb/calcorr_model.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "rxquad"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/calcorr.tcl",
    "sdc": [
      "constraints/calcorr.sdc"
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
