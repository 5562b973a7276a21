{
  "top": "lsc_top",
  "files": [
    "build/1k_src/rtl/lsc_sync.sv",
    "build/1k_src/rtl/lsc_reset_sync.sv",
    "build/1k_src/rtl/lsc_clock_gate.sv",
    "build/1k_src/rtl/lsc_ram_1024x32.sv",
    "build/1k_src/rtl/lsc_ram_1024x64.sv",
    "build/1k_src/rtl/lsc_ram_2p_1024x32.sv",
    "build/1k_src/rtl/lsc_ram_1024x16.sv",
    "build/1k_src/rtl/lsc_resample_weights.sv",
    "build/1k_src/rtl/lsc_video_in.sv",
    "build/1k_src/rtl/lsc_linebuf.sv",
    "build/1k_src/rtl/lsc_resample.sv",
    "build/1k_src/rtl/lsc_coef_in.sv",
    "build/1k_src/rtl/lsc_calib.sv",
    "build/1k_src/rtl/lsc_dither.sv",
    "build/1k_src/rtl/lsc_sw_bist.sv",
    "build/1k_src/rtl/lsc_sw.sv",
    "build/1k_src/rtl/lsc_ahb_regs.sv",
    "build/1k_src/rtl/lsc_cfg_cdc.sv",
    "build/1k_src/rtl/lsc_ahb.sv",
    "build/1k_src/rtl/lsc_tables.sv",
    "build/1k_src/rtl/lsc_timing.sv",
    "build/1k_src/rtl/lsc_output.sv",
    "build/1k_src/rtl/lsc_clamp.sv",
    "build/1k_src/rtl/lsc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pclk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "prst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    },
    {
      "port": "pwr_sw_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lsc_tb",
    "files": [
      "build/1k_src/tb/lsc_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/1k_src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +h_taps=4 +cases=build/1k_src/tests/cases",
      "+test=line_512 +h_taps=4 +cases=build/1k_src/tests/cases",
      "+test=binning +h_taps=4 +cases=build/1k_src/tests/cases",
      "+test=step_max +h_taps=4 +cases=build/1k_src/tests/cases",
      "+test=upscale +h_taps=4 +cases=build/1k_src/tests/cases",
      "+test=stalls +h_taps=4 +cases=build/1k_src/tests/cases",
      "+test=ahb +h_taps=4 +cases=build/1k_src/tests/cases",
      "+test=resets +h_taps=4 +cases=build/1k_src/tests/cases",
      "+test=resets_sweep +h_taps=4 +cases=build/1k_src/tests/cases",
      "+test=standby +h_taps=4 +cases=build/1k_src/tests/cases",
      "+test=errors +h_taps=4 +cases=build/1k_src/tests/cases",
      "+test=bist,live_to_blank,table_read_reset,coef_in_en_low,video_in_en_low,prst_table_pins,coef_in_en_low_rate,video_in_en_low_rate +h_taps=4 +cases=build/1k_src/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/1k_src/model/lsc_model.py",
  "macros": [
    "lsc_sw",
    "RM_IHPSG13_1P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_1024x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/1k/lsc_top/config.mk",
    "sdc": [
      "constraints/lsc_top_1k_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
