{
  "top": "lsc_sw",
  "files": [
    "rtl/lsc_clock_gate.sv",
    "rtl/lsc_ram_1024x32.sv",
    "rtl/lsc_ram_512x64.sv",
    "rtl/lsc_ram_2p_512x32.sv",
    "rtl/lsc_resample_weights.sv",
    "rtl/lsc_video_in.sv",
    "rtl/lsc_linebuf.sv",
    "rtl/lsc_resample.sv",
    "rtl/lsc_coef_in.sv",
    "rtl/lsc_calib.sv",
    "rtl/lsc_dither.sv",
    "rtl/lsc_sw_bist.sv",
    "rtl/lsc_sw.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pclk",
      "period_ns": 9.708,
      "target_ns": 9.708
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
      "rtl/lsc_sync.sv",
      "rtl/lsc_reset_sync.sv",
      "rtl/lsc_ram_1024x16.sv",
      "rtl/lsc_ahb_regs.sv",
      "rtl/lsc_cfg_cdc.sv",
      "rtl/lsc_ahb.sv",
      "rtl/lsc_tables.sv",
      "rtl/lsc_timing.sv",
      "rtl/lsc_output.sv",
      "rtl/lsc_clamp.sv",
      "rtl/lsc_top.sv",
      "tb/lsc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_sw",
    "plusargs": [
      "+test=workload +h_taps=4",
      "+test=binning +h_taps=4",
      "+test=upscale +h_taps=4",
      "+test=stalls +h_taps=4",
      "+test=ahb +h_taps=4",
      "+test=resets +h_taps=4",
      "+test=resets_sweep +h_taps=4",
      "+test=standby +h_taps=4",
      "+test=errors +h_taps=4",
      "+test=bist +h_taps=4",
      "+test=stalls +seed=2 +h_taps=4",
      "+test=resets_sweep +seed=2 +h_taps=4"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lsc_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/lsc_sw/config.mk",
    "sdc": [
      "constraints/lsc_sw_func.sdc"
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
