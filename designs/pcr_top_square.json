{
  "top": "pcr_top",
  "files": [
    "rtl/pcr_pkg.sv",
    "rtl/pcr_apb.sv",
    "rtl/pcr_clkctl.sv",
    "rtl/pcr_clock_gate.sv",
    "rtl/pcr_dispatch.sv",
    "rtl/pcr_record.sv",
    "rtl/pcr_regs.sv",
    "rtl/pcr_regs_counter.sv",
    "rtl/pcr_reset_sync.sv",
    "rtl/pcr_signature.sv",
    "rtl/pcr_slice.sv",
    "rtl/pcr_slice_match.sv",
    "rtl/pcr_slice_queue.sv",
    "rtl/pcr_slice_results.sv",
    "rtl/pcr_slice_scheduler.sv",
    "rtl/pcr_slice_sweep.sv",
    "rtl/pcr_sram_1p_512x64.sv",
    "rtl/pcr_sram_2p_512x32.sv",
    "rtl/pcr_stats.sv",
    "rtl/pcr_stats_merge.sv",
    "rtl/pcr_sync.sv",
    "rtl/pcr_tap_rx.sv",
    "rtl/pcr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "tap_a_clk",
      "period_ns": 6.399,
      "target_ns": 6.399
    },
    {
      "port": "tap_b_clk",
      "period_ns": 6.399,
      "target_ns": 6.399
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "tap_a_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tap_b_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pcr_tb",
    "files": [
      "tb/pcr_bank_fault.sv",
      "tb/pcr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=133mhz/workload",
      "+test=133mhz/latency",
      "+test=133mhz/reset_core",
      "+test=133mhz/reset_taps",
      "+test=133mhz/reset_pclk",
      "+test=133mhz/credits",
      "+test=133mhz/duplicates",
      "+test=133mhz/window",
      "+test=133mhz/saturation",
      "+test=133mhz/signature",
      "+test=133mhz/same_row",
      "+test=133mhz/apb_alarm"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pcr_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "pcr_slice"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/pcr_top_square.tcl",
    "sdc": [
      "constraints/pcr_top.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
