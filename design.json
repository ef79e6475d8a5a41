{
  "top": "fdeq_top",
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
    "build/src/rtl/part/fdeq_part.sv",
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
    "build/src/rtl/top/fdeq_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fdeq_tb",
    "files": [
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
    "plusargs": [
      "+test=workload +seed=1",
      "+test=tone +seed=2",
      "+test=latency +depth=16 +seed=3",
      "+test=latency +depth=128 +seed=4",
      "+test=swap +seed=5",
      "+test=dsp_reset +seed=6",
      "+test=fabric_reset +seed=7",
      "+test=parity +seed=8",
      "+test=register_port +seed=9",
      "+test=depth +seed=10",
      "+test=model",
      "+test=fabric_pulse +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/block.py",
  "macros": [
    "fakeregfile_64x64",
    "fdeq_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fdeq_top/config.mk",
    "sdc": [
      "constraints/fdeq_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tap_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
