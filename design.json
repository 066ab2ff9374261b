{
  "top": "pfu",
  "files": [
    "rtl/pfu_pkg.sv",
    "rtl/pfu_sram_64x21.sv",
    "rtl/pfu_sram_256x128.sv",
    "rtl/pfu_sram_64x256.sv",
    "rtl/pfu_clock_gate.sv",
    "rtl/pfu_sync.sv",
    "rtl/pfu_reset_sync.sv",
    "rtl/pfu_list_walker.sv",
    "rtl/pfu_axi_read.sv",
    "rtl/pfu_tag_lookup.sv",
    "rtl/pfu_fill_buffer.sv",
    "rtl/pfu_retire.sv",
    "rtl/pfu_data_store.sv",
    "rtl/pfu_decode.sv",
    "rtl/pfu_mad.sv",
    "rtl/pfu_rebase.sv",
    "rtl/pfu_out_port.sv",
    "rtl/pfu_ahb_regs.sv",
    "rtl/pfu_cdc.sv",
    "rtl/pfu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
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
      "sync": true
    }
  ],
  "bench": {
    "top": "pfu_tb",
    "files": [
      "model/pfu_model.sv",
      "tb/pfu_tb_pkg.sv",
      "tb/pfu_tile_driver.sv",
      "tb/pfu_axi_memory.sv",
      "tb/pfu_setup_sink.sv",
      "tb/pfu_ahb_master.sv",
      "tb/pfu_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=hits",
      "+test=misses",
      "+test=backpressure",
      "+test=epoch",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=workload",
      "+test=short_tiles",
      "+test=review",
      "+test=ahb",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pfu_model.sv",
  "macros": [
    {
      "name": "fakeram7_64x21",
      "model": [
        "sim/pfu_ram_model.sv",
        "sim/fakeram7_64x21.sv"
      ]
    },
    {
      "name": "fakeram_256x128",
      "model": [
        "sim/pfu_ram_model.sv",
        "sim/fakeram_256x128.sv"
      ]
    },
    {
      "name": "fakeram7_64x256",
      "model": [
        "sim/pfu_ram_model.sv",
        "sim/fakeram7_64x256.sv"
      ]
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/pfu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_setups_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
