{
  "top": "fdeq_part",
  "files": [
    "rtl/fdeq_pkg.sv",
    "rtl/lib/fdeq_sync2.sv",
    "rtl/lib/fdeq_reset_sync.sv",
    "rtl/lib/fdeq_clock_gate.sv",
    "rtl/mem/fdeq_rf64x64.sv",
    "build/src/rtl/part/fdeq_part_buffer.sv",
    "rtl/part/fdeq_part_exchange.sv",
    "rtl/part/fdeq_part_coef.sv",
    "rtl/part/fdeq_part_factors.sv",
    "rtl/part/fdeq_part_taps.sv",
    "rtl/part/fdeq_part_lane.sv",
    "rtl/part/fdeq_part.sv"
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
      "rtl/est/fdeq_est_correlate.sv",
      "rtl/est/fdeq_est_normalize.sv",
      "rtl/est/fdeq_est_reciprocal.sv",
      "rtl/est/fdeq_est_mult.sv",
      "rtl/est/fdeq_est_round.sv",
      "rtl/est/fdeq_est_smooth.sv",
      "rtl/est/fdeq_est.sv",
      "rtl/top/fdeq_parity_count.sv",
      "rtl/top/fdeq_snapshot_send.sv",
      "rtl/top/fdeq_snapshot_receive.sv",
      "rtl/top/fdeq_cfg_dsp.sv",
      "rtl/top/fdeq_reg_slave.sv",
      "rtl/top/fdeq_top.sv",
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
