{
  "top": "privet_ec",
  "files": [
    "rtl/pec_sync.sv",
    "rtl/pec_reset_sync.sv",
    "rtl/pec_clock_gate.sv",
    "rtl/pec_sram_2p_256x32.sv",
    "rtl/pec_sram_1p_256x48.sv",
    "rtl/pec_dither.sv",
    "rtl/pec_power.sv",
    "rtl/pec_history.sv",
    "rtl/pec_lane.sv",
    "rtl/pec_pass.sv",
    "rtl/pec_correlator.sv",
    "rtl/pec_level.sv",
    "rtl/pec_regs.sv",
    "rtl/privet_ec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.27,
      "target_ns": 7.27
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
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "privet_ec_tb",
    "files": [
      "model/pec_model.sv",
      "tb/privet_ec_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=offsets +seed=2",
      "+test=saturation +seed=3",
      "+test=register_resets +seed=4",
      "+test=traffic_resets +seed=5",
      "+test=hazards +seed=6",
      "+test=random +seed=7",
      "+test=normalization +seed=8",
      "+test=levels +seed=9",
      "+test=test_mode +seed=10",
      "+test=closed_loop +seed=11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pec_model.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/privet_ec_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
