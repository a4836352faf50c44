{
  "top": "palmas_rtr",
  "files": [
    "build/eco1/src/rtl/rtr_sync.sv",
    "build/eco1/src/rtl/rtr_clock_gate.sv",
    "build/eco1/src/rtl/rtr_sram_2p_128x64.sv",
    "build/eco1/src/rtl/rtr_sram_1p_256x32.sv",
    "build/eco1/src/rtl/rtr_link_rx.sv",
    "build/eco1/src/rtl/rtr_vc_buffer.sv",
    "build/eco1/src/rtl/rtr_head_regs.sv",
    "build/eco1/src/rtl/rtr_route.sv",
    "build/eco1/src/rtl/rtr_switch_if.sv",
    "build/eco1/src/rtl/rtr_port.sv",
    "build/eco1/src/rtl/rtr_coord_engine.sv",
    "build/eco1/src/rtl/rtr_drain.sv",
    "build/eco1/src/rtl/rtr_csr.sv",
    "build/eco1/src/rtl/rtr_csr_port.sv",
    "build/eco1/src/rtl/palmas_rtr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "reg_clk",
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
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "palmas_rtr_tb",
    "files": [
      "build/eco1/src/tb/palmas_rtr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=pressure+back_to_back",
      "+test=collide",
      "+test=drain",
      "+test=epoch",
      "+test=errors",
      "+test=error_writeback",
      "+test=error_pending+interrupt",
      "+test=registers",
      "+test=reset_core+reset_reg",
      "+test=reset_both",
      "+test=reset_limits +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco1/src/model/palmas_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/palmas_rtr_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_port_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
