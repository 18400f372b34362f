{
  "top": "rtr_port",
  "files": [
    "rtl/rtr_sizes_pkg.sv",
    "rtl/rtr_secded_pkg.sv",
    "rtl/rtr_clock_gate.sv",
    "rtl/rtr_sram_32x46.sv",
    "rtl/rtr_vc_buffer.sv",
    "rtl/rtr_route_queue.sv",
    "rtl/rtr_input_vc.sv",
    "rtl/rtr_link_rx.sv",
    "rtl/rtr_translate.sv",
    "rtl/rtr_route.sv",
    "rtl/rtr_credit_return.sv",
    "rtl/rtr_output_port.sv",
    "rtl/rtr_reset_pipe.sv",
    "rtl/rtr_port_logic.sv",
    "rtl/rtr_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "hutchel_rtr_tb",
    "files": [
      "rtl/rtr_reset_sync.sv",
      "rtl/rtr_rr_arbiter.sv",
      "rtl/rtr_switch_alloc.sv",
      "rtl/rtr_crossbar.sv",
      "rtl/rtr_axi_slave.sv",
      "rtl/rtr_config.sv",
      "rtl/rtr_wbus_pipe.sv",
      "rtl/hutchel_rtr.sv",
      "model/rtr_model_pkg.sv",
      "tb/rtr_bench_pkg.sv",
      "tb/hutchel_rtr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_port_north",
    "plusargs": [
      "+test=workload",
      "+test=contention +seed=1",
      "+test=discard",
      "+test=selfaddr",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=errors",
      "+test=link_reset",
      "+test=axi",
      "+test=repair",
      "+test=random +seed=7",
      "+test=link_event"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rtr_model_pkg.sv",
  "macros": [
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rtr_port/config.mk",
    "sdc": [
      "constraints/rtr_port/func.sdc"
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
