{
  "top": "crowfoot_slice",
  "files": [
    "rtl/crowfoot_pkg.sv",
    "rtl/cf_sram_256x128.sv",
    "rtl/cf_regfile_64x64.sv",
    "rtl/sl_*.sv",
    "rtl/crowfoot_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0395,
      "target_ns": 1.0395
    }
  ],
  "reset": {
    "port": "sp_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "crowfoot_tb",
    "files": [
      "rtl/cf_clock_gate.sv",
      "rtl/cf_ecrc_gen.sv",
      "rtl/cf_fabric_port.sv",
      "rtl/cf_hub_egress.sv",
      "rtl/cf_hub_ingress.sv",
      "rtl/cf_ingress_check.sv",
      "rtl/cf_key_table.sv",
      "rtl/cf_packer.sv",
      "rtl/cf_piece_map.sv",
      "rtl/cf_readout_issue.sv",
      "rtl/cf_regs.sv",
      "rtl/cf_replay.sv",
      "rtl/cf_reset_sync.sv",
      "rtl/cf_return_buffer.sv",
      "rtl/cf_ring_cdc.sv",
      "rtl/cf_ring_node.sv",
      "rtl/cf_spine_stage.sv",
      "rtl/cf_splitter.sv",
      "rtl/cf_sync.sv",
      "rtl/cf_tracker.sv",
      "rtl/crowfoot.sv",
      "tb/cf_bench_pkg.sv",
      "tb/cf_bench_tests.sv",
      "tb/cf_link_model.sv",
      "tb/cf_media_model.sv",
      "tb/cf_ring_master.sv",
      "tb/crowfoot_tb.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=basic",
      "+test=errors",
      "+test=replay",
      "+test=ring",
      "+test=resets +verilator+rand+reset+2",
      "+test=latency",
      "+test=workload",
      "+test=aligned64",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/cf_bench_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/slice/config.mk",
    "sdc": [
      "constraints/crowfoot_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_egress_payload_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
