{
  "top": "ltm_top",
  "files": [
    "rtl/common/ltm_pkg.sv",
    "rtl/common/ltm_clock_gate.sv",
    "rtl/common/ltm_reset_sync.sv",
    "rtl/common/ltm_rf_128x64.sv",
    "rtl/common/ltm_sram_128x64.sv",
    "rtl/common/ltm_sram_256x128.sv",
    "rtl/common/ltm_sram_256x64.sv",
    "rtl/common/ltm_sync.sv",
    "rtl/lane/*.sv",
    "rtl/grid/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ltm_tb",
    "files": [
      "tb/ltm_tb_scoreboard.sv",
      "tb/ltm_tb_stimulus.sv",
      "tb/ltm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=2",
      "+test=evict_burst",
      "+test=blur",
      "+test=stream",
      "+test=resets +seed=3 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=commit",
      "+test=geometry",
      "+test=sof_skew",
      "+test=registers",
      "+test=counts",
      "+test=banks"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ltm_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeram_256x64",
    "ltm_lane",
    "ltm_grid"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ltm_top/setup.tcl",
    "sdc": [
      "constraints/ltm_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
