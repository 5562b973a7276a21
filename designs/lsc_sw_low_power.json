{
  "top": "lsc_sw",
  "files": [
    "build/low_power_src/rtl/lsc_clock_gate.sv",
    "build/low_power_src/rtl/lsc_ram_1024x32.sv",
    "build/low_power_src/rtl/lsc_ram_512x64.sv",
    "build/low_power_src/rtl/lsc_ram_2p_512x32.sv",
    "build/low_power_src/rtl/lsc_resample_weights.sv",
    "build/low_power_src/rtl/lsc_video_in.sv",
    "build/low_power_src/rtl/lsc_linebuf.sv",
    "build/low_power_src/rtl/lsc_resample.sv",
    "build/low_power_src/rtl/lsc_coef_in.sv",
    "build/low_power_src/rtl/lsc_calib.sv",
    "build/low_power_src/rtl/lsc_dither.sv",
    "build/low_power_src/rtl/lsc_sw_bist.sv",
    "build/low_power_src/rtl/lsc_sw.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pclk",
      "period_ns": 8.695,
      "target_ns": 8.695
    }
  ],
  "reset": {
    "port": "sw_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "lsc_tb",
    "files": [
      "build/low_power_src/rtl/lsc_sync.sv",
      "build/low_power_src/rtl/lsc_reset_sync.sv",
      "build/low_power_src/rtl/lsc_ram_1024x16.sv",
      "build/low_power_src/rtl/lsc_ahb_regs.sv",
      "build/low_power_src/rtl/lsc_cfg_cdc.sv",
      "build/low_power_src/rtl/lsc_ahb.sv",
      "build/low_power_src/rtl/lsc_tables.sv",
      "build/low_power_src/rtl/lsc_timing.sv",
      "build/low_power_src/rtl/lsc_output.sv",
      "build/low_power_src/rtl/lsc_clamp.sv",
      "build/low_power_src/rtl/lsc_top.sv",
      "build/low_power_src/tb/lsc_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/low_power_src/tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_sw",
    "plusargs": [
      "+test=workload +h_taps=4 +cases=build/low_power_src/tests/cases",
      "+test=binning +h_taps=4 +cases=build/low_power_src/tests/cases",
      "+test=upscale +h_taps=4 +cases=build/low_power_src/tests/cases",
      "+test=stalls +h_taps=4 +cases=build/low_power_src/tests/cases",
      "+test=ahb +h_taps=4 +cases=build/low_power_src/tests/cases",
      "+test=resets +h_taps=4 +cases=build/low_power_src/tests/cases",
      "+test=resets_sweep +h_taps=4 +cases=build/low_power_src/tests/cases",
      "+test=standby +h_taps=4 +cases=build/low_power_src/tests/cases",
      "+test=errors +h_taps=4 +cases=build/low_power_src/tests/cases",
      "+test=bist,live_to_blank,table_read_reset,coef_in_en_low,video_in_en_low,prst_table_pins,coef_in_en_low_rate,video_in_en_low_rate +h_taps=4 +cases=build/low_power_src/tests/cases",
      "+test=stalls +seed=2 +h_taps=4 +cases=build/low_power_src/tests/cases",
      "+test=resets_sweep +seed=2 +h_taps=4 +cases=build/low_power_src/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/low_power_src/model/lsc_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/low_power/lsc_sw/config.mk",
    "sdc": [
      "constraints/lsc_sw_g115_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
