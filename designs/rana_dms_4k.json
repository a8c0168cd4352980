{
  "top": "rana_dms_4k",
  "files": [
    "rtl/dms_clock_gate.sv",
    "rtl/dms_sync.sv",
    "rtl/dms_reset_sync.sv",
    "rtl/dms_sram_512x64.sv",
    "rtl/dms_sram_1024x64.sv",
    "rtl/dms_sram_256x32.sv",
    "rtl/dms_revision.sv",
    "rtl/dms_cfg_regs.sv",
    "rtl/dms_cfg_bridge.sv",
    "rtl/dms_mbist.sv",
    "rtl/dms_frame_timer.sv",
    "rtl/dms_class_tagger.sv",
    "rtl/dms_map_store.sv",
    "rtl/dms_line_store.sv",
    "rtl/dms_window.sv",
    "rtl/dms_gradient.sv",
    "rtl/dms_interp.sv",
    "rtl/dms_lane.sv",
    "rtl/dms_formatter.sv",
    "rtl/rana_dms.sv",
    "rtl/rana_dms_4k.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_pix",
      "period_ns": 8.474,
      "target_ns": 8.474
    },
    {
      "port": "clk_cfg",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_pix_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rana_dms_tb",
    "files": [
      "model/dms_model_pkg.sv",
      "tb/rana_dms_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=binned",
      "+test=blanking",
      "+test=borders",
      "+test=mapswap",
      "+test=modechange",
      "+test=registers",
      "+test=resets",
      "+test=bist",
      "+test=broken",
      "+test=model",
      "+test=irq"
    ],
    "defines": {
      "DMS_TOP": "rana_dms_4k",
      "DMS_LINE_WORDS": "1024",
      "DMS_MAX_WIDTH": "4096",
      "DMS_MAX_LAST_LINE": "4095",
      "DMS_WIDTH_BITS": "13",
      "DMS_LAST_LINE_BITS": "12",
      "DMS_RESET_WIDTH": "4096",
      "DMS_RESET_LAST_LINE": "3071",
      "DMS_ID": "32'h444D3403",
      "DMS_BIST_CLOCKS": "10245"
    }
  },
  "spec": "doc/specification.rst",
  "model": "model/dms_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/rana_dms_4k/config.mk",
    "sdc": [
      "constraints/rana_dms_4k_func_full.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
