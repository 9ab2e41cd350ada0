{
  "top": "nidd_topo",
  "files": [
    "rtl/nidd_pkg.sv",
    "rtl/topo_adjacency.sv",
    "rtl/topo_ahb_slave.sv",
    "rtl/topo_claim_bank.sv",
    "rtl/topo_clock_gate.sv",
    "rtl/topo_cluster_table.sv",
    "rtl/topo_crossbar.sv",
    "rtl/topo_divider.sv",
    "rtl/topo_engine.sv",
    "rtl/topo_event_ctrl.sv",
    "rtl/topo_growth.sv",
    "rtl/topo_growth_fifo.sv",
    "rtl/topo_ingest.sv",
    "rtl/topo_mbist.sv",
    "rtl/topo_multiplier.sv",
    "rtl/topo_record.sv",
    "rtl/topo_regs.sv",
    "rtl/topo_seed_issue.sv",
    "rtl/topo_seed_queue.sv",
    "rtl/topo_sram_1p_256x64.sv",
    "rtl/topo_sram_1p_512x64.sv",
    "rtl/topo_sram_2p_256x16.sv",
    "rtl/topo_sram_2p_256x32.sv",
    "rtl/topo_steal_drain.sv",
    "rtl/topo_sync.sv",
    "rtl/topo_tap.sv",
    "rtl/nidd_topo.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.316,
      "target_ns": 8.316
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nidd_topo_tb",
    "files": [
      "tb/tb_ahb_master.sv",
      "tb/tb_jtag_driver.sv",
      "tb/nidd_topo_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=virus",
      "+test=basic",
      "+test=dense",
      "+test=adjacent",
      "+test=lowhalf",
      "+test=truncation",
      "+test=malformed",
      "+test=seam",
      "+test=heavy",
      "+test=backlog",
      "+test=core_reset",
      "+test=control"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/nidd_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "growth_efficiency",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
