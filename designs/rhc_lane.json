{
  "top": "rhc_lane",
  "files": [
    "rtl/common/rhc_pkg.sv",
    "rtl/common/rhc_clock_gate.sv",
    "rtl/common/rhc_clock_mux.sv",
    "rtl/common/rhc_ram_256x64.sv",
    "rtl/common/rhc_regfile_128x64.sv",
    "rtl/common/rhc_reset_sync.sv",
    "rtl/common/rhc_sync.sv",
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
    "top": "kalausi_rhc_tb",
    "files": [
      "rtl/coarse/*.sv",
      "rtl/top/*.sv",
      "tb/rhc_phy_link_pkg.sv",
      "tb/tx_phy_model.sv",
      "tb/kalausi_rhc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=gaps",
      "+test=registers",
      "+test=phy_rates",
      "+test=lock_loss",
      "+test=core_reset",
      "+test=all_resets"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rhc_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64",
    "tx_phy"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rhc_lane/config.mk",
    "sdc": [
      "constraints/rhc_lane.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
