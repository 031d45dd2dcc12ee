{
  "top": "ltm_lane",
  "files": [
    "rtl/common/ltm_pkg.sv",
    "rtl/common/ltm_clock_gate.sv",
    "rtl/common/ltm_sram_256x128.sv",
    "rtl/common/ltm_rf_128x64.sv",
    "rtl/lane/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ltm_tb",
    "files": [
      "rtl/common/ltm_reset_sync.sv",
      "rtl/common/ltm_sram_128x64.sv",
      "rtl/common/ltm_sram_256x64.sv",
      "rtl/common/ltm_sync.sv",
      "rtl/grid/*.sv",
      "rtl/top/*.sv",
      "tb/ltm_tb_scoreboard.sv",
      "tb/ltm_tb_stimulus.sv",
      "tb/ltm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=evict_burst",
      "+test=blur",
      "+test=stream",
      "+test=resets",
      "+test=commit",
      "+test=geometry",
      "+test=sof_skew",
      "+test=registers",
      "+test=counts"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ltm_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ltm_lane/setup.tcl",
    "sdc": [
      "constraints/ltm_lane.func.sdc"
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
