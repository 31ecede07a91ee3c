{
  "top": "acu",
  "files": [
    "rtl/acu.v",
    "rtl/acu_async_fifo.v",
    "rtl/acu_clock_gate.v",
    "rtl/acu_counters.v",
    "rtl/acu_csr_port.v",
    "rtl/acu_csr_registers.v",
    "rtl/acu_distribution.v",
    "rtl/acu_ingress.v",
    "rtl/acu_request_queues.v",
    "rtl/acu_reset_sync.v",
    "rtl/acu_response_collector.v",
    "rtl/acu_response_fifo.v",
    "rtl/acu_response_skid.v",
    "rtl/acu_round_robin.v",
    "rtl/acu_slice.v",
    "rtl/acu_slice_alu.v",
    "rtl/acu_slice_combine.v",
    "rtl/acu_slice_entries.v",
    "rtl/acu_slice_input.v",
    "rtl/acu_slice_lookup.v",
    "rtl/acu_slice_mem.v",
    "rtl/acu_slice_output.v",
    "rtl/acu_slice_scan.v",
    "rtl/acu_sram_128x64.v",
    "rtl/acu_sram_256x128.v",
    "rtl/acu_sram_32x46.v",
    "rtl/acu_sync2.v"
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
      "tb/acu_tb_pkg.sv",
      "tb/acu_tb_fabric.sv",
      "tb/acu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=merge +then=ways",
      "+test=review",
      "+test=resets",
      "+test=sweep",
      "+test=channel",
      "+test=starve +then=busy",
      "+test=csr +then=timeout_slots",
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
