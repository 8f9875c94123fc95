{
  "top": "bulawayo_wdf",
  "files": [
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_pipeline.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_1p_256x32.sv",
    "rtl/sram_1p_256x48.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/reciprocal_seed.sv",
    "rtl/newton_multiplier.sv",
    "rtl/root_newton.sv",
    "rtl/nl_table.sv",
    "rtl/coefficient_multiplier.sv",
    "rtl/adaptor_datapath.sv",
    "rtl/wave_store.sv",
    "rtl/coef_store.sv",
    "rtl/tree_checker.sv",
    "rtl/context_control.sv",
    "rtl/tree_sequencer.sv",
    "rtl/probe_tap.sv",
    "rtl/engine.sv",
    "rtl/step_timer.sv",
    "rtl/input_stage.sv",
    "rtl/spine.sv",
    "rtl/probe_out.sv",
    "rtl/cfg_bridge_fabric.sv",
    "rtl/cfg_bridge_core.sv",
    "rtl/cfg_bridge.sv",
    "rtl/ahb_slave.sv",
    "rtl/bulawayo_wdf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 6.25,
      "target_ns": 6.25
    },
    {
      "port": "fabric_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bulawayo_wdf_tb",
    "files": [
      "tb/bench_pkg.sv",
      "tb/ahb_monitor.sv",
      "tb/probe_sink.sv",
      "tb/bulawayo_wdf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=loop +seed=1",
      "+test=mixed +seed=1",
      "+test=switch +seed=1",
      "+test=host +seed=1",
      "+test=sources +seed=1",
      "+test=overflow +seed=1",
      "+test=reset_core +seed=1",
      "+test=reset_fabric +seed=1",
      "+test=reset_both +seed=1 +verilator+rand+reset+2",
      "+test=bridge_core +seed=1",
      "+test=bridge_fabric +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/wdf.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/bulawayo_wdf_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_step_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
