{
  "top": "sesheke_laf",
  "files": [
    "rtl/laf_pkg.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/phase_tracker.sv",
    "rtl/frame_aligner.sv",
    "rtl/delay_line.sv",
    "rtl/frame_store.sv",
    "rtl/partition_regs.sv",
    "rtl/link_partition.sv",
    "rtl/bunch_timer.sv",
    "rtl/calibration_engine.sv",
    "rtl/map_assembler.sv",
    "rtl/ahb_slave.sv",
    "rtl/core_regs.sv",
    "rtl/sesheke_laf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.352,
      "target_ns": 7.352
    },
    {
      "port": "hclk",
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
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sesheke_laf_tb",
    "files": [
      "tb/sesheke_laf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=phases",
      "+test=drift",
      "+test=errors",
      "+test=delays",
      "+test=strobe",
      "+test=calibration",
      "+test=resets",
      "+test=reset_min +seed=3",
      "+test=stuck",
      "+test=ahb",
      "+test=model_case"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/laf_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "link_partition"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/sesheke_laf/config.mk",
    "sdc": [
      "constraints/sesheke_laf.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_map",
    "claimed": 4.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
