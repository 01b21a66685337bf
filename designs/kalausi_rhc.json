{
  "top": "kalausi_rhc",
  "files": [
    "rtl/common/rhc_pkg.sv",
    "rtl/common/rhc_clock_gate.sv",
    "rtl/common/rhc_clock_mux.sv",
    "rtl/common/rhc_ram_256x64.sv",
    "rtl/common/rhc_regfile_128x64.sv",
    "rtl/common/rhc_reset_sync.sv",
    "rtl/common/rhc_sync.sv",
    "rtl/lane/*.sv",
    "rtl/coarse/*.sv",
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
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "kalausi_rhc_tb",
    "files": [
      "tb/rhc_phy_link_pkg.sv",
      "tb/tx_phy_model.sv",
      "tb/kalausi_rhc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=gaps",
      "+test=registers",
      "+test=phy_rates",
      "+test=lock_loss",
      "+test=core_reset",
      "+test=all_resets",
      "+test=stopped_word_clock",
      "+test=reg_reset_window",
      "+test=reg_drop",
      "+test=read_core_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rhc_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64",
    "tx_phy",
    "rhc_lane",
    "rhc_coarse"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/kalausi_rhc/config.mk",
    "sdc": [
      "constraints/kalausi_rhc.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_flash_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
