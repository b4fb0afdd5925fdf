{
  "top": "hmb_engine",
  "files": [
    "rtl/hmb_reset_sync.sv",
    "rtl/hmb_clock_gate.sv",
    "rtl/hmb_tag_ram.sv",
    "rtl/hmb_data_ram.sv",
    "rtl/hmb_integrity_ram.sv",
    "rtl/hmb_client_port.sv",
    "rtl/hmb_arbiter.sv",
    "rtl/hmb_tag_pipe.sv",
    "rtl/hmb_miss_ctrl.sv",
    "rtl/hmb_data_banks.sv",
    "rtl/hmb_integrity.sv",
    "rtl/hmb_regs.sv",
    "rtl/hmb_axi_slice.sv",
    "rtl/hmb_axi_master.sv",
    "rtl/hmb_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_reg",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "hmb_engine_tb",
    "files": [
      "tb/hmb_tb_if.sv",
      "tb/hmb_tb_pkg.sv",
      "tb/hmb_tests.sv",
      "tb/hmb_host_model.sv",
      "tb/hmb_axi_checker.sv",
      "tb/hmb_client_driver.sv",
      "tb/hmb_engine_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=errors",
      "+test=regs",
      "+test=resets",
      "+test=chip_reset +overlap",
      "+test=crossing",
      "+test=review +fill_rate",
      "+test=starve +seed=1 +tracker"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/hmb_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_2048x39",
    "fakeram7_64x21"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
