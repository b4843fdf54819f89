{
  "top": "calcorr",
  "files": [
    "rtl/calcorr_pkg.sv",
    "rtl/calcorr.sv",
    "rtl/cfg_unit.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/crc32_word.sv",
    "rtl/dump_engine.sv",
    "rtl/fir4.sv",
    "rtl/handshake_crossing.sv",
    "rtl/jtag_tap.sv",
    "rtl/lag_accum.sv",
    "rtl/link_output.sv",
    "rtl/link_unit.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/mbist_engine.sv",
    "rtl/packet_decoder.sv",
    "rtl/power_det.sv",
    "rtl/readout_fifo.sv",
    "rtl/readout_resp.sv",
    "rtl/readout_seq.sv",
    "rtl/ref_broadcast.sv",
    "rtl/ref_delay.sv",
    "rtl/reset_handshake.sv",
    "rtl/reset_stage.sv",
    "rtl/reset_sync.sv",
    "rtl/rx_slice.sv",
    "rtl/rxquad.sv",
    "rtl/scan_lockup.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sync_bit.sv",
    "rtl/test_unit.sv",
    "rtl/walsh_seq.sv"
  ],
  "inc": [],
  "defines": [
    "CALCORR_ONEBIT_LAGS=16"
  ],
  "clocks": [
    {
      "port": "clk_sample",
      "period_ns": 6.666,
      "target_ns": 6.666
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
      "tb/calcorr_model.sv",
      "tb/calcorr_tb.sv"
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
      "+test=memfault",
      "+test=backpressure",
      "+test=longdwell"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/calcorr_model.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "rxquad"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/calcorr.tcl",
    "sdc": [
      "constraints/calcorr_150.sdc"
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
