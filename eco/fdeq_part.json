{
  "top": "fdeq_part",
  "files": [
    "build/src/rtl/fdeq_pkg.sv",
    "build/src/rtl/lib/fdeq_sync2.sv",
    "build/src/rtl/lib/fdeq_reset_sync.sv",
    "build/src/rtl/lib/fdeq_clock_gate.sv",
    "build/src/rtl/mem/fdeq_rf64x64.sv",
    "build/src/rtl/part/fdeq_part_buffer.sv",
    "build/src/rtl/part/fdeq_part_exchange.sv",
    "build/src/rtl/part/fdeq_part_coef.sv",
    "build/src/rtl/part/fdeq_part_factors.sv",
    "build/src/rtl/part/fdeq_part_taps.sv",
    "build/src/rtl/part/fdeq_part_lane.sv",
    "build/src/rtl/part/fdeq_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "fdeq_tb",
    "files": [
      "build/src/rtl/est/fdeq_est_correlate.sv",
      "build/src/rtl/est/fdeq_est_normalize.sv",
      "build/src/rtl/est/fdeq_est_reciprocal.sv",
      "build/src/rtl/est/fdeq_est_mult.sv",
      "build/src/rtl/est/fdeq_est_round.sv",
      "build/src/rtl/est/fdeq_est_smooth.sv",
      "build/src/rtl/est/fdeq_est.sv",
      "build/src/rtl/top/fdeq_parity_count.sv",
      "build/src/rtl/top/fdeq_snapshot_send.sv",
      "build/src/rtl/top/fdeq_snapshot_receive.sv",
      "build/src/rtl/top/fdeq_cfg_dsp.sv",
      "build/src/rtl/top/fdeq_reg_slave.sv",
      "build/src/rtl/top/fdeq_top.sv",
      "sim/fakeregfile_64x64.sv",
      "sim/ICGx1_ASAP7_75t_L.sv",
      "tb/fdeq_tb_pkg.sv",
      "tb/fdeq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +depth=65 +seed=13"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/block.py",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fdeq_part/config.mk",
    "sdc": [
      "constraints/fdeq_part.sdc"
    ]
  },
  "goal": {
    "figure": "cell_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
