{
  "top": "mrc_top_deep",
  "files": [
    "rtl/mrc_clock_gate.sv",
    "rtl/mrc_sync.sv",
    "rtl/mrc_reset_sync.sv",
    "rtl/mrc_sram_2p_256x32.sv",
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
    "rtl/mrc_channel_deep.sv",
    "rtl/mrc_register_port.sv",
    "rtl/mrc_revision.sv",
    "rtl/mrc_register_file.sv",
    "rtl/mrc_output_buffer.sv",
    "rtl/mrc_combiner.sv",
    "rtl/mrc_correlator_lag.sv",
    "rtl/mrc_correlator.sv",
    "rtl/mrc_multiplier.sv",
    "rtl/mrc_divider.sv",
    "rtl/mrc_weight_engine.sv",
    "rtl/mrc_acquisition.sv",
    "rtl/mrc_top_deep.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 6.25,
      "target_ns": 6.25
    },
    {
      "port": "clk_dec",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "clk_reg",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_dec_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mrc_top_deep_tb",
    "files": [
      "tb/mrc_top_deep_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases_deep"
    ],
    "seconds": 4,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=carrier",
      "+test=search",
      "+test=threshold",
      "+test=weights",
      "+test=offsets",
      "+test=bursts",
      "+test=loops",
      "+test=steps",
      "+test=stalls",
      "+test=reset_reg",
      "+test=reset_core"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/top.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "mrc_channel_deep"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/mrc_top_deep.sdc"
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
