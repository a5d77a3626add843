{
  "top": "dsa_chip",
  "files": [
    "rtl/dsa_clock_gate.sv",
    "rtl/dsa_clock_mux.sv",
    "rtl/dsa_sync.sv",
    "rtl/dsa_reset_sync.sv",
    "rtl/dsa_scan_mux.sv",
    "rtl/dsa_clock_reset.sv",
    "rtl/dsa_link_rx.sv",
    "rtl/dsa_link_fifo.sv",
    "rtl/dsa_track_ctx.sv",
    "rtl/dsa_pair_dir.sv",
    "rtl/dsa_window.sv",
    "rtl/dsa_front.sv",
    "rtl/dsa_addr_map.sv",
    "rtl/dsa_bank_queue.sv",
    "rtl/dsa_sram_bank.sv",
    "rtl/dsa_sram_emap.sv",
    "rtl/dsa_emap.sv",
    "rtl/dsa_drain.sv",
    "rtl/dsa_host_if.sv",
    "rtl/dsa_back.sv",
    "rtl/dsa_spi.sv",
    "rtl/dsa_regs.sv",
    "rtl/dsa_bist.sv",
    "rtl/dsa_core.sv",
    "rtl/dsa_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.503,
      "target_ns": 8.503
    },
    {
      "port": "lnk_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "spi_sclk",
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
      "port": "spi_cs_n",
      "active": "high",
      "sync": false
    }
  ],
  "bench": {
    "top": "dsa_tb",
    "files": [
      "tb/dsa_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=aligned",
      "+test=onebank",
      "+test=dupes",
      "+test=resets",
      "+test=host",
      "+test=window",
      "+test=revert",
      "+test=spi_bist",
      "+test=case_clean",
      "+test=case_mixed",
      "+test=case_window"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dsa_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/sdc/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_link_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}