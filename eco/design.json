{
  "top": "tributary",
  "files": [
    "build/eco/src/rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 12.218,
      "target_ns": 12.218
    },
    {
      "port": "clk_cfg",
      "period_ns": 24.437,
      "target_ns": 24.437
    },
    {
      "port": "clk_chip",
      "period_ns": 97.751,
      "target_ns": 97.751
    },
    {
      "port": "clk_obs",
      "period_ns": 12.218,
      "target_ns": 12.218
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "rst_chip_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_obs_n",
      "active": "low",
      "sync": false
    }
  ],
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "bench": {
    "top": "tributary_tb",
    "files": [
      "build/eco/src/tb/amplifier_model.sv",
      "build/eco/src/tb/tributary_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=start_phase",
      "+test=phase_a",
      "+test=phase_b",
      "+test=reset_chip",
      "+test=reset_cfg",
      "+test=reset_obs",
      "+test=reset_core",
      "+test=lms",
      "+test=axi",
      "+test=obs_drift",
      "+test=adapt"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/tributary_model.py",
  "platform": "sky130hd",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_dac_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Design and Implementation of a GALS Adapter for ANoC based Architectures"
    ]
  }
}
