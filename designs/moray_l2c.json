{
  "top": "moray_l2c",
  "files": [
    "rtl/l2c_pkg.sv",
    "rtl/l2c_sram_sp256x64.sv",
    "rtl/l2c_bank_request_queue.sv",
    "rtl/l2c_bank_replay_buffer.sv",
    "rtl/l2c_tag_pipeline.sv",
    "rtl/l2c_da_command.sv",
    "rtl/l2c_mbist_collar.sv",
    "rtl/l2c_tag_bank.sv",
    "rtl/l2c_sync2.sv",
    "rtl/l2c_reset_sync.sv",
    "rtl/l2c_clock_gate.sv",
    "rtl/l2c_sram_2p64x64.sv",
    "rtl/l2c_l1_port.sv",
    "rtl/l2c_bank_router.sv",
    "rtl/l2c_match_hub.sv",
    "rtl/l2c_mshr_file.sv",
    "rtl/l2c_victim_buffer.sv",
    "rtl/l2c_probe_queue.sv",
    "rtl/l2c_home_port.sv",
    "rtl/l2c_mbist_ctrl.sv",
    "rtl/l2c_ahb_regs.sv",
    "rtl/moray_l2c.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "hclk",
      "period_ns": 2.222,
      "target_ns": 2.222
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "moray_l2c_tb",
    "files": [
      "tb/l2c_fault_pkg.sv",
      "tb/moray_l2c_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/serial_basic.hex",
      "tests/cases/serial_evict.hex",
      "tests/cases/serial_probe.hex",
      "tests/cases/serial_random.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=mbist",
      "+test=ahb",
      "+test=reset_clk",
      "+test=reset_hclk",
      "+test=serial",
      "+test=races",
      "+test=limits",
      "+test=stress +seed=1",
      "+test=stress +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/l2c_ref.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64",
    "l2c_tag_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/top.mk",
    "sdc": [
      "constraints/moray_l2c_func.sdc",
      "constraints/moray_l2c_shift.sdc",
      "constraints/moray_l2c_mbist.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
