{
  "top": "acu",
  "files": [
    "build/acu_drain/src/rtl/acu.v",
    "build/acu_drain/src/rtl/acu_async_fifo.v",
    "build/acu_drain/src/rtl/acu_clock_gate.v",
    "build/acu_drain/src/rtl/acu_counters.v",
    "build/acu_drain/src/rtl/acu_csr_port.v",
    "build/acu_drain/src/rtl/acu_csr_registers.v",
    "build/acu_drain/src/rtl/acu_distribution.v",
    "build/acu_drain/src/rtl/acu_ingress.v",
    "build/acu_drain/src/rtl/acu_request_queues.v",
    "build/acu_drain/src/rtl/acu_reset_sync.v",
    "build/acu_drain/src/rtl/acu_response_collector.v",
    "build/acu_drain/src/rtl/acu_response_fifo.v",
    "build/acu_drain/src/rtl/acu_response_skid.v",
    "build/acu_drain/src/rtl/acu_round_robin.v",
    "build/acu_drain/src/rtl/acu_slice.v",
    "build/acu_drain/src/rtl/acu_slice_alu.v",
    "build/acu_drain/src/rtl/acu_slice_combine.v",
    "build/acu_drain/src/rtl/acu_slice_entries.v",
    "build/acu_drain/src/rtl/acu_slice_input.v",
    "build/acu_drain/src/rtl/acu_slice_lookup.v",
    "build/acu_drain/src/rtl/acu_slice_mem.v",
    "build/acu_drain/src/rtl/acu_slice_output.v",
    "build/acu_drain/src/rtl/acu_slice_scan.v",
    "build/acu_drain/src/rtl/acu_sram_128x64.v",
    "build/acu_drain/src/rtl/acu_sram_256x128.v",
    "build/acu_drain/src/rtl/acu_sram_32x46.v",
    "build/acu_drain/src/rtl/acu_sync2.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "mem0_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "mem1_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "mem2_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "mem3_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "mem4_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "mem5_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "mem6_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "mem7_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "mem_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "acu_tb",
    "files": [
      "build/acu_drain/src/tb/acu_tb_pkg.sv",
      "build/acu_drain/src/tb/acu_tb_fabric.sv",
      "build/acu_drain/src/tb/acu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=merge +then=ways,drain,response_rate,response_spacing",
      "+test=review",
      "+test=resets +then=drain_reset",
      "+test=sweep",
      "+test=channel +then=drain_toggle",
      "+test=starve +then=busy,drain_stall",
      "+test=csr +then=timeout_slots,drain_register",
      "+test=random +seed=1 +then=ages",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=counters"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/acu_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeregfile_32x46",
    "acu_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/acu_settings.tcl",
    "sdc": [
      "constraints/acu_func.sdc",
      "constraints/acu.sdc"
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
