{
  "top": "mrc_channel_deep",
  "files": [
    "rtl/mrc_clock_gate.sv",
    "rtl/mrc_sync.sv",
    "rtl/mrc_reset_sync.sv",
    "rtl/mrc_sram_2p_512x32.sv",
    "rtl/mrc_input_register.sv",
    "rtl/mrc_align_buffer_deep.sv",
    "rtl/mrc_nco.sv",
    "rtl/mrc_sincos_table.sv",
    "rtl/mrc_rotator.sv",
    "rtl/mrc_phase_detector.sv",
    "rtl/mrc_loop_filter.sv",
    "rtl/mrc_weight_multiply.sv",
    "rtl/mrc_window_sum.sv",
    "rtl/mrc_accumulators.sv",
    "rtl/mrc_channel_deep.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 6.25,
      "target_ns": 6.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "mrc_channel_deep_tb",
    "files": [
      "tb/mrc_channel_deep_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/channel_deep"
    ],
    "seconds": 3,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=carrier",
      "+test=search",
      "+test=offsets",
      "+test=bursts",
      "+test=loops_low",
      "+test=loops_high",
      "+test=steps",
      "+test=weights",
      "+test=reset_async",
      "+test=reset_test",
      "+test=reset_held"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/channel.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/mrc_channel_deep.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_symbol",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Design of a coarse-grained reconfigurable array for control engineering (master's thesis), sections 3.2.2 and 3.2.4"
    ]
  }
}
