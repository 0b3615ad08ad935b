{
  "top": "umber_slice",
  "files": [
    "rtl/umber_pkg.sv",
    "rtl/lib/umber_clock_gate.sv",
    "rtl/lib/umber_sram_256x128.sv",
    "rtl/lib/umber_sram_128x64.sv",
    "rtl/lib/umber_sram_256x64.sv",
    "rtl/lib/umber_sram_64x28.sv",
    "rtl/slice/umber_round_robin.sv",
    "rtl/slice/umber_ingest_lane.sv",
    "rtl/slice/umber_ingest.sv",
    "rtl/slice/umber_staging.sv",
    "rtl/slice/umber_sequencer_group.sv",
    "rtl/slice/umber_sequencer.sv",
    "rtl/slice/umber_reread.sv",
    "rtl/slice/umber_dispatch.sv",
    "rtl/slice/umber_slice_config.sv",
    "rtl/slice/umber_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "umber_rrs_tb",
    "files": [
      "rtl/lib/umber_sync.sv",
      "rtl/lib/umber_reset_sync.sv",
      "rtl/top/umber_core_reset.sv",
      "rtl/top/umber_ahb_slave.sv",
      "rtl/top/umber_fail_log.sv",
      "rtl/top/umber_config.sv",
      "rtl/top/umber_arbiter.sv",
      "rtl/top/umber_link_stage.sv",
      "rtl/top/umber_crossbar_port.sv",
      "rtl/top/umber_crossbar.sv",
      "rtl/top/umber_status_return.sv",
      "rtl/top/umber_rebuild.sv",
      "rtl/top/umber_rrs.sv",
      "tb/umber_tb_pkg.sv",
      "tb/umber_reference_model.sv",
      "tb/umber_port_models.sv",
      "tb/umber_rrs_tb.sv"
    ],
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=hard",
      "+test=reread",
      "+test=soft",
      "+test=rebuild",
      "+test=backpressure",
      "+test=core_reset",
      "+test=sense_stall,ahb_reset",
      "+test=ahb",
      "+test=soft_busy",
      "+test=table_full",
      "+test=status_edge,credit_edge"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/umber_reference_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/umber_slice/config.mk",
    "sdc": [
      "flow/constraints/umber_slice.sdc"
    ]
  },
  "goal": {
    "figure": "cell_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
