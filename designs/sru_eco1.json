{
  "top": "sru",
  "files": [
    "build/sru_eco1/src/rtl/sru_pkg.sv",
    "build/sru_eco1/src/rtl/sru.sv",
    "build/sru_eco1/src/rtl/sru_clock_gate.sv",
    "build/sru_eco1/src/rtl/sru_counters.sv",
    "build/sru_eco1/src/rtl/sru_init.sv",
    "build/sru_eco1/src/rtl/sru_install.sv",
    "build/sru_eco1/src/rtl/sru_l2_port.sv",
    "build/sru_eco1/src/rtl/sru_lookup_port.sv",
    "build/sru_eco1/src/rtl/sru_lookup_xbar.sv",
    "build/sru_eco1/src/rtl/sru_reg_bridge.sv",
    "build/sru_eco1/src/rtl/sru_regs.sv",
    "build/sru_eco1/src/rtl/sru_remap_bank.sv",
    "build/sru_eco1/src/rtl/sru_reset_sync.sv",
    "build/sru_eco1/src/rtl/sru_rm_bank.sv",
    "build/sru_eco1/src/rtl/sru_rm_xbar.sv",
    "build/sru_eco1/src/rtl/sru_sram.sv",
    "build/sru_eco1/src/rtl/sru_sweep.sv",
    "build/sru_eco1/src/rtl/sru_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.847,
      "target_ns": 0.847
    },
    {
      "port": "reg_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sru_tb",
    "files": [
      "build/sru_eco1/src/tb/models/asap7_cells.sv",
      "build/sru_eco1/src/tb/sru_tb.sv"
    ],
    "inc": [
      "build/sru_eco1/src/tb"
    ],
    "data": [],
    "seconds": 14,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=same_page +seed=2",
      "+test=victims +seed=3",
      "+test=sweeps +seed=4",
      "+test=backpressure +seed=5",
      "+test=registers +seed=6",
      "+test=resets +seed=7",
      "+test=resets +seed=8",
      "+test=waiting +seed=9",
      "+test=same_page +seed=10",
      "+test=walker +seed=11",
      "+test=stalls +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/sru_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/sru_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
