{
  "top": "bdm_top",
  "files": [
    "rtl/bdm_pkg.sv",
    "rtl/cg_cell.sv",
    "rtl/sram_512x64.sv",
    "rtl/wr_ctrl.sv",
    "rtl/rd_sched.sv",
    "rtl/code_gen.sv",
    "rtl/nco.sv",
    "rtl/derot.sv",
    "rtl/corr_array.sv",
    "rtl/freq_seed.sv",
    "rtl/dll.sv",
    "rtl/costas.sv",
    "rtl/demap.sv",
    "rtl/so_pack.sv",
    "rtl/mbist.sv",
    "rtl/bdm_part.sv",
    "rtl/rst_sync.sv",
    "rtl/rst_sync_assert.sv",
    "rtl/sync_2ff.sv",
    "rtl/hs_sender.sv",
    "rtl/hs_receiver.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_512x32.sv",
    "rtl/ch_rx.sv",
    "rtl/sample_pipe.sv",
    "rtl/desc_table.sv",
    "rtl/so_collect.sv",
    "rtl/so_buffer.sv",
    "rtl/dec_tx.sv",
    "rtl/ring_node.sv",
    "rtl/mbist_top.sv",
    "rtl/bdm_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bdm_tb",
    "files": [
      "tb/bdm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=sf",
      "+test=backpressure",
      "+test=lags",
      "+test=phase",
      "+test=core_reset",
      "+test=ring",
      "+test=desc_race",
      "+test=bist",
      "+test=bist_abort",
      "+test=bist_traffic",
      "+test=unsupported"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bdm_model.py",
  "macros": [
    "bdm_part",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/bdm_top/config.mk",
    "sdc": [
      "constraints/bdm_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_mchip_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}