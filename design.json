{
  "top": "moab_mud",
  "files": [
    "rtl/moab_sync.sv",
    "rtl/moab_reset_sync.sv",
    "rtl/moab_clock_gate.sv",
    "rtl/moab_sram_sp.sv",
    "rtl/moab_sram_tp.sv",
    "rtl/moab_input_stage.sv",
    "rtl/moab_sample_store.sv",
    "rtl/moab_reg_cdc.sv",
    "rtl/moab_control.sv",
    "rtl/moab_correlator.sv",
    "rtl/moab_mac_lane.sv",
    "rtl/moab_lane_array.sv",
    "rtl/moab_channel_est.sv",
    "rtl/moab_combiner.sv",
    "rtl/moab_mud.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.14,
      "target_ns": 7.14
    },
    {
      "port": "cfg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "moab_mud_tb",
    "files": [
      "tb/moab_mud_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=early_reset",
      "+test=backpressure",
      "+test=bringup",
      "+test=delay_change",
      "+test=code_change",
      "+test=saturation",
      "+test=alignment",
      "+test=same_chip",
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/moab_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_soft_symbols_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
