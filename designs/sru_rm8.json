{
  "top": "sru",
  "files": [
    "rtl/sru_pkg.sv",
    "rtl/sru.sv",
    "rtl/sru_clock_gate.sv",
    "rtl/sru_counters.sv",
    "rtl/sru_init.sv",
    "rtl/sru_install.sv",
    "rtl/sru_l2_port.sv",
    "rtl/sru_lookup_port.sv",
    "rtl/sru_lookup_xbar.sv",
    "rtl/sru_reg_bridge.sv",
    "rtl/sru_regs.sv",
    "rtl/sru_remap_bank.sv",
    "rtl/sru_reset_sync.sv",
    "rtl/sru_rm_bank.sv",
    "rtl/sru_rm_xbar.sv",
    "rtl/sru_sram.sv",
    "rtl/sru_sweep.sv",
    "rtl/sru_sync.sv"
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
      "tb/models/asap7_cells.sv",
      "tb/sru_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 11,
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
      "+test=walker +seed=11",
      "+test=stalls +seed=12",
      "+test=idle_half +seed=13",
      "+test=busy_half +seed=14"
    ],
    "defines": [
      "SRU_RM_BANKS=8"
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
  },
  "defines": [
    "SRU_RM_BANKS=8"
  ]
}
