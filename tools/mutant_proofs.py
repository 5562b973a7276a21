#!/usr/bin/env python3
# Equivalence proofs of surviving mutants
#
# Each claim names its survivor by the number that the sign-off gave it in run balance-1; the numbers move when
# the RTL changes.

import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELL_LIB = os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_slow_1p08V_125C.lib")
THREADS = int(os.environ.get("EQUIV_THREADS", "4"))
WALL_SECONDS = 900

SW_FILES = ["lsc_clock_gate", "lsc_ram_1024x32", "lsc_ram_512x64", "lsc_ram_2p_512x32", "lsc_resample_weights",
            "lsc_video_in", "lsc_linebuf", "lsc_resample", "lsc_coef_in", "lsc_calib", "lsc_dither", "lsc_sw_bist",
            "lsc_sw"]
SW_MACROS = ["RM_IHPSG13_1P_1024x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"]

# Mutations, each a list of exact replacements in one RTL file
TABLES_SELECTED = ("lsc_tables", [(
    "        IDLE: begin\n"
    "          if (request_sync) begin\n"
    "            pending    <= 6'd1 << table_select;\n"
    "            selected   <= 6'd1 << table_select;\n",
    "        IDLE: begin\n"
    "          selected <= 6'd1 << table_select;\n"
    "          if (request_sync) begin\n"
    "            pending    <= 6'd1 << table_select;\n")])

DITHER_LINE_START = ("lsc_dither", [(
    "      pwm_line_start  <= valid_l & line_start_l;\n",
    "      pwm_line_start  <= line_start_l;\n")])

# The register loses its asynchronous reset and keeps its clock, as a plain flop
RESAMPLE_BANK_TAKE = ("lsc_resample", [
    ("      snap_take      <= 1'b0;\n      coef_bank_take <= 1'b0;\n",
     "      snap_take      <= 1'b0;\n"),
    ("      snap_take      <= line_start && nd_first;\n      coef_bank_take <= line_start && sf_cal_en;\n",
     "      snap_take      <= line_start && nd_first;\n"),
    ("  assign rd_en = issue;\n",
     "  assign rd_en = issue;\n\n  always_ff @(posedge pclk) begin\n"
     "    coef_bank_take <= line_start && sf_cal_en;\n  end\n")])

# The mutated dither with its line marker masked by its own valid output
DITHER_MASKED = """module lsc_dither_masked (
  input  logic        pclk,
  input  logic        sw_rst_n,
  input  logic        in_valid,
  input  logic [8:0]  in_x,
  input  logic        in_line_start,
  input  logic        in_frame_start,
  input  logic        in_line_last,
  input  logic        in_dither_en,
  input  logic [1:0]  frame_index,
  input  logic [15:0] cal_r,
  input  logic [15:0] cal_g,
  input  logic [15:0] cal_b,
  output logic        pwm_valid,
  output logic [9:0]  pwm_addr_r,
  output logic [9:0]  pwm_addr_g,
  output logic [9:0]  pwm_addr_b,
  output logic        pwm_line_start,
  output logic        pwm_frame_start,
  output logic        busy,
  input  logic        a_bist_en,
  input  logic        b_bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [31:0] bist_din,
  input  logic [31:0] bist_mask,
  output logic [31:0] ram_a_rdata,
  output logic [31:0] ram_b_rdata,
  input  logic        scan_en
);
  logic line_start_raw;
  lsc_dither u_dither (
    .pclk (pclk), .sw_rst_n (sw_rst_n), .in_valid (in_valid), .in_x (in_x), .in_line_start (in_line_start),
    .in_frame_start (in_frame_start), .in_line_last (in_line_last), .in_dither_en (in_dither_en),
    .frame_index (frame_index), .cal_r (cal_r), .cal_g (cal_g), .cal_b (cal_b), .pwm_valid (pwm_valid),
    .pwm_addr_r (pwm_addr_r), .pwm_addr_g (pwm_addr_g), .pwm_addr_b (pwm_addr_b), .pwm_line_start (line_start_raw),
    .pwm_frame_start (pwm_frame_start), .busy (busy), .a_bist_en (a_bist_en), .b_bist_en (b_bist_en),
    .bist_men (bist_men), .bist_wen (bist_wen), .bist_ren (bist_ren), .bist_addr (bist_addr), .bist_din (bist_din),
    .bist_mask (bist_mask), .ram_a_rdata (ram_a_rdata), .ram_b_rdata (ram_b_rdata), .scan_en (scan_en));
  assign pwm_line_start = line_start_raw & pwm_valid;
endmodule
"""

# The output stage with its line marker input masked by pwm_valid
OUTPUT_MASKED = """module lsc_output_masked (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        cfg_out_en,
  input  logic        isolated,
  input  logic        pwm_valid,
  input  logic        pwm_line_start,
  input  logic        pwm_frame_start,
  input  logic [15:0] pwm_rdata_r,
  input  logic [15:0] pwm_rdata_g,
  input  logic [15:0] pwm_rdata_b,
  input  logic        period_due,
  input  logic        blank_more,
  input  logic        blank_line_zero,
  output logic        line_sent,
  output logic        blank_enter,
  output logic        blank_start,
  output logic        blank_abort,
  output logic        ser_valid,
  output logic [47:0] ser_data,
  output logic        ser_line_start,
  output logic        ser_subframe_start
);
  lsc_output u_output (
    .pclk (pclk), .rst_n (rst_n), .cfg_out_en (cfg_out_en), .isolated (isolated), .pwm_valid (pwm_valid),
    .pwm_line_start (pwm_line_start & pwm_valid), .pwm_frame_start (pwm_frame_start), .pwm_rdata_r (pwm_rdata_r),
    .pwm_rdata_g (pwm_rdata_g), .pwm_rdata_b (pwm_rdata_b), .period_due (period_due), .blank_more (blank_more),
    .blank_line_zero (blank_line_zero), .line_sent (line_sent), .blank_enter (blank_enter),
    .blank_start (blank_start), .blank_abort (blank_abort), .ser_valid (ser_valid), .ser_data (ser_data),
    .ser_line_start (ser_line_start), .ser_subframe_start (ser_subframe_start));
endmodule
"""

PROOFS = [
    {
        "name": "tables_selected",
        "mutants": "lsc_top 111, lsc_top_eco and lsc_top_g115 112",
        "claim": "u_tables with 'selected' loaded in every IDLE cycle equals u_tables as written",
        "top": "lsc_tables",
        "files": ["lsc_sync", "lsc_clock_gate", "lsc_ram_1024x16", "lsc_tables"],
        "macros": ["RM_IHPSG13_1P_1024x16_c2_bm_bist"],
        "mutation": TABLES_SELECTED,
        "reset": {"prst_n": 0, "table_rst_n": 0},
        "scan_en": True,
        "expect": 0,
    },
    {
        "name": "dither_line_start",
        "mutants": "lsc_sw 4 (every release), first half",
        "claim": "the mutated dither's pwm_line_start AND pwm_valid, and its other outputs, equal the dither",
        "top": "lsc_dither",
        "candidate_top": "lsc_dither_masked",
        "wrapper": DITHER_MASKED,
        "files": ["lsc_clock_gate", "lsc_ram_2p_512x32", "lsc_dither"],
        "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist"],
        "mutation": DITHER_LINE_START,
        "reset": {"sw_rst_n": 0},
        "scan_en": True,
        "expect": 0,
    },
    {
        "name": "output_line_start",
        "mutants": "lsc_sw 4 (every release), second half",
        "claim": "the output stage with pwm_line_start masked by pwm_valid equals the output stage as written",
        "top": "lsc_output",
        "candidate_top": "lsc_output_masked",
        "wrapper": OUTPUT_MASKED,
        "files": ["lsc_output"],
        "macros": [],
        "mutation": None,
        "reset": {"rst_n": 0},
        "scan_en": False,
        "expect": 0,
    },
    {
        "name": "resample_bank_take",
        "mutants": "lsc_sw 30 (every release)",
        "claim": "lsc_sw with coef_bank_take never reset equals lsc_sw as written, at all of its ports",
        "top": "lsc_sw",
        "files": SW_FILES,
        "macros": SW_MACROS,
        "mutation": RESAMPLE_BANK_TAKE,
        "reset": {"sw_rst_n": 0},
        "scan_en": True,
        "expect": 0,
    },
    {
        "name": "dither_line_start_partition",
        "mutants": "lsc_sw 4, at the partition's own ports (control)",
        "claim": "lsc_sw with the mutated dither differs from lsc_sw as written at the partition's pwm_line_start",
        "top": "lsc_sw",
        "files": SW_FILES,
        "macros": SW_MACROS,
        "mutation": DITHER_LINE_START,
        "reset": {"sw_rst_n": 0},
        "scan_en": True,
        "expect": 1,
    },

    # Release 1.3.1 changes lsc_coef_in, so the proofs on the whole partition are made again on its sources
    # (make metal-eco-sources)
    {
        "name": "resample_bank_take_1.3.1",
        "mutants": "lsc_sw_metal_eco 30",
        "claim": "lsc_sw of release 1.3.1 with coef_bank_take never reset equals it as written, at all of its ports",
        "rtl": "build/metal_eco_src/rtl",
        "top": "lsc_sw",
        "files": SW_FILES,
        "macros": SW_MACROS,
        "mutation": RESAMPLE_BANK_TAKE,
        "reset": {"sw_rst_n": 0},
        "scan_en": True,
        "expect": 0,
    },
    {
        "name": "dither_line_start_partition_1.3.1",
        "mutants": "lsc_sw_metal_eco 4, at the partition's own ports (control)",
        "claim": "lsc_sw of release 1.3.1 with the mutated dither differs from it as written at its pwm_line_start",
        "rtl": "build/metal_eco_src/rtl",
        "top": "lsc_sw",
        "files": SW_FILES,
        "macros": SW_MACROS,
        "mutation": DITHER_LINE_START,
        "reset": {"sw_rst_n": 0},
        "scan_en": True,
        "expect": 1,
    },
]


# Release 1.4 (make low-power-sources) gates clocks across the partition, and its survivors sit in that gating
LOW_POWER_RTL = "build/low_power_src/rtl"


# One register moved out of its shared conditional load into a block of its own that always loads
def own_load(module, clock, register, reset_line, load_line, reset_value, value, anchor):
    block = (f"  always_ff @(posedge {clock} or negedge sw_rst_n) begin\n"
             "    if (!sw_rst_n) begin\n"
             f"      {register} <= {reset_value};\n"
             "    end else begin\n"
             f"      {register} <= {value};\n"
             "    end\n"
             "  end\n\n")
    return (module, [(reset_line, ""), (load_line, ""), (anchor, block + anchor)])


# The load condition stuck at 1 for one register alone, and stuck at 0 as its control
RESAMPLE_RD_WM1 = own_load("lsc_resample", "start_clk", "rd_wm1", "      rd_wm1         <= 10'd0;\n",
                           "      rd_wm1         <= sf_src_wm1;\n", "10'd0", "sf_src_wm1",
                           "  // Release rows that no pending line needs\n")
RESAMPLE_RD_WM1_HELD = own_load("lsc_resample", "start_clk", "rd_wm1", "      rd_wm1         <= 10'd0;\n",
                                "      rd_wm1         <= sf_src_wm1;\n", "10'd0", "rd_wm1",
                                "  // Release rows that no pending line needs\n")

# A bank never taken by the resampler, the control of a lost reset of its take
RESAMPLE_BANK_TAKE_SHUT = ("lsc_resample", [("      coef_bank_take <= line_start && sf_cal_en;\n",
                                             "      coef_bank_take <= 1'b0;\n")])

# The frame height taken in every waiting cycle, and its control with the height never taken
VIDEO_HEIGHT_WAITING = ("lsc_video_in", [(
    "      WAITING: begin\n"
    "        if (accept && head_frame_start) begin\n",
    "      WAITING: begin\n"
    "        height_use = head_src_height;\n"
    "        if (accept && head_frame_start) begin\n")])

VIDEO_HEIGHT_LOST = ("lsc_video_in", [("          height_use = head_src_height;\n", "")])

# The second row of the line buffer loaded every cycle, and never
LINEBUF_SPLIT_OPEN = ("lsc_linebuf", [("    .en      (split | ~sw_rst_n),\n", "    .en      (1'b1),\n")])

LINEBUF_SPLIT_SHUT = ("lsc_linebuf", [("    .en      (split | ~sw_rst_n),\n", "    .en      (1'b0),\n")])

# The BIST read flag of the partition without its enable
BIST_READ_OPEN = ("lsc_sw_bist", [("    read              <= bist_en & bist_men & bist_ren;\n",
                                   "    read              <= bist_men & bist_ren;\n")])

BIST_READ_SHUT = ("lsc_sw_bist", [("    read              <= bist_en & bist_men & bist_ren;\n",
                                   "    read              <= 1'b0;\n")])


# The kit's macro model changes A_DOUT only at an edge with MEN and REN (BIST_MEN and BIST_REN under
# BIST_EN), so a box whose output may change in any cycle would show differences that no macro makes.
# This model takes a free value at each such edge and holds it otherwise. The bank wrappers and the
# coefficient input pass that value in through ports of their own, in both designs. A power-up input, which
# the proof's reset holds low, clears the model's read data and the wrapper's read register, so that both
# start from zeros as every register with a reset does.
MACRO_512X64 = """module lsc_macro_512x64 (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM,
  input  logic [63:0] A_READ_VALUE,
  input  logic        A_POWER_UP_N
);
  always_ff @(posedge A_CLK or negedge A_POWER_UP_N) begin
    if (!A_POWER_UP_N) begin
      A_DOUT <= 64'd0;
    end else if (A_BIST_EN ? (A_BIST_MEN & A_BIST_REN) : (A_MEN & A_REN)) begin
      A_DOUT <= A_READ_VALUE;
    end
  end
endmodule
"""

BANK_MODEL = [
    ("lsc_ram_512x64", [
        ("  input  logic        scan_en\n);\n",
         "  input  logic        scan_en,\n  input  logic [63:0] read_value,\n  input  logic        power_up_n\n);\n"),
        ("  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (\n",
         "  lsc_macro_512x64 u_macro (\n    .A_READ_VALUE (read_value),\n    .A_POWER_UP_N (power_up_n),\n"),
        ("  always_ff @(posedge read_clk) begin\n    rdata <= macro_dout;\n",
         "  always_ff @(posedge read_clk or negedge power_up_n) begin\n    if (!power_up_n) rdata <= 64'd0;\n"
         "    else rdata <= macro_dout;\n")]),
    ("lsc_coef_in", [
        ("  input  logic        scan_en\n);\n",
         "  input  logic        scan_en,\n  input  logic [63:0] read_value0,\n  input  logic [63:0] read_value1,\n"
         "  input  logic        power_up_n\n);\n"),
        ("    .rdata     (ram_rdata0),\n",
         "    .rdata     (ram_rdata0),\n    .read_value (read_value0),\n    .power_up_n (power_up_n),\n"),
        ("    .rdata     (ram_rdata1),\n",
         "    .rdata     (ram_rdata1),\n    .read_value (read_value1),\n    .power_up_n (power_up_n),\n")])]


# Bank 1 alone in a wrapper of its own, with its read flag stuck at 1, and at 0
def bank_read(value):
    return [("lsc_coef_in", [("  lsc_ram_512x64 u_ram1 (\n", "  lsc_ram_512x64_bank1 u_ram1 (\n")]),
            ("lsc_ram_512x64", "lsc_ram_512x64_bank1", [
                ("module lsc_ram_512x64 (\n", "module lsc_ram_512x64_bank1 (\n"),
                ("    read_done <= bist_en | (men & ren);\n", f"    read_done <= {value};\n")])]


BANK_READ_OPEN = bank_read("1'b1")
BANK_READ_SHUT = bank_read("1'b0")


# The release's output stage, with its line marker input masked as given
def output_masked(name, mask):
    def text(rtl):
        return module_text(name, port_lines(rtl, "lsc_output"), f"""
  lsc_output u_output (.*, .pwm_line_start (pwm_line_start & {mask}));
""")
    return text


# Port declarations of a module of the release, for a wrapper with the same ports
def port_lines(rtl, module):
    text = open(os.path.join(rtl, module + ".sv")).read()
    header = re.search(rf"module\s+{module}\s*(?:#\s*\(.*?\)\s*)?\((.*?)\n\);", text, re.S).group(1)
    return [line.strip().rstrip(",") for line in header.splitlines() if line.strip().startswith(("input", "output"))]


def module_text(name, ports, body):
    return f"module {name} (\n  " + ",\n  ".join(ports) + "\n);\n" + body + "endmodule\n"


# The line buffer with its second row seen only where the read four edges before named two buffers, the only
# reads whose second row the resampler weighs by more than 0
def linebuf_rows(rtl):
    return module_text("lsc_linebuf_rows", port_lines(rtl, "lsc_linebuf"), """
  logic [29:0] second_row;
  logic [3:0]  split_delay;

  lsc_linebuf u_linebuf (.*, .rd_data_b (second_row));

  always_ff @(posedge pclk) begin
    split_delay <= {split_delay[2:0], rd_buf_a != rd_buf_b};
  end

  assign rd_data_b = split_delay[3] ? second_row : 30'd0;
""")


# The resampler of the partition (H_TAPS 4), given its second row as is, or only where the read four edges
# before (stage 3) named two buffers and another row where not
def resample_rows(name, stage=None):
    def text(rtl):
        ports = port_lines(rtl, "lsc_resample") + ["input  logic [29:0] other_row"]
        if stage is None:
            return module_text(name, ports, """
  lsc_resample #(.H_TAPS (4)) u_resample (.*);
""")
        return module_text(name, ports, f"""
  logic [29:0] second_row;
  logic [3:0]  split_delay;

  lsc_resample #(.H_TAPS (4)) u_resample (.*, .rd_data_b (second_row));

  always_ff @(posedge pclk) begin
    split_delay <= {{split_delay[2:0], rd_buf_a != rd_buf_b}};
  end

  assign second_row = split_delay[{stage}] ? rd_data_b : other_row;
""")
    return text


# The resampler of the partition (H_TAPS 4) with its steps inside the range that the registers store, and its
# read address seen only with a read, as the line buffer's macros take it
def resample_steps(rtl):
    ports = port_lines(rtl, "lsc_resample")
    return module_text("lsc_resample_steps", ports, """
  logic [13:0] h_step;
  logic [13:0] v_step;
  logic [9:0]  address;

  lsc_resample #(.H_TAPS (4)) u_resample (.*, .snap_h_step (h_step), .snap_v_step (v_step), .rd_addr (address));

  assign h_step  = (snap_h_step < 14'h0800) ? 14'h0800 : (snap_h_step > 14'h2000) ? 14'h2000 : snap_h_step;
  assign v_step  = (snap_v_step < 14'h0800) ? 14'h0800 : (snap_v_step > 14'h2000) ? 14'h2000 : snap_v_step;
  assign rd_addr = rd_en ? address : 10'd0;
""")


# The partition's BIST return seen as the top sees it: taken four edges after each read, from a pipeline that
# the top's reset clears
def bist_seen(rtl):
    ports = ["input  logic        rst_n"] + port_lines(rtl, "lsc_sw_bist")
    return module_text("lsc_sw_bist_seen", ports, """
  logic [63:0] returned;
  logic [3:0]  read_delay;

  lsc_sw_bist u_bist (.*, .bist_dout (returned));

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      read_delay <= 4'd0;
      bist_dout  <= 64'd0;
    end else begin
      read_delay <= {read_delay[2:0], bist_en & bist_men & bist_ren};
      if (read_delay[3]) begin
        bist_dout <= returned;
      end
    end
  end
""")


SW_14 = {"top": "lsc_sw", "files": SW_FILES, "macros": SW_MACROS, "reset": {"sw_rst_n": 0}, "scan_en": True,
         "rtl": LOW_POWER_RTL, "release": "1.4"}
DITHER_14 = {"top": "lsc_dither", "files": ["lsc_clock_gate", "lsc_ram_2p_512x32", "lsc_dither"],
             "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist"], "reset": {"sw_rst_n": 0}, "scan_en": True,
             "rtl": LOW_POWER_RTL, "release": "1.4"}
OUTPUT_14 = {"top": "lsc_output", "files": ["lsc_clock_gate", "lsc_output"], "macros": [], "reset": {"rst_n": 0},
             "scan_en": True, "mutation": None, "rtl": LOW_POWER_RTL, "release": "1.4"}
TOP_14 = {"top": "lsc_top", "files": ["lsc_sync", "lsc_reset_sync"] + SW_FILES[:-1] + [
              "lsc_ram_1024x16", "lsc_sw", "lsc_ahb_regs", "lsc_cfg_cdc", "lsc_ahb", "lsc_tables", "lsc_timing",
              "lsc_output", "lsc_clamp", "lsc_top"],
          "macros": SW_MACROS + ["RM_IHPSG13_1P_1024x16_c2_bm_bist"], "clocks": ["pclk", "hclk"],
          "reset": {"prst_n": 0, "ahb_hresetn": 0, "pwr_sw_rst_n": 0}, "scan_en": True,
          "constants": {"scan_mode": 0}, "rtl": LOW_POWER_RTL, "release": "1.4"}
BANK_14 = {"top": "lsc_coef_in", "files": ["lsc_clock_gate", "lsc_ram_512x64", "lsc_coef_in"], "macros": [],
           "model": BANK_MODEL, "extra": [("lsc_macro_512x64", MACRO_512X64)],
           "reset": {"sw_rst_n": 0, "power_up_n": 0},
           "scan_en": True,
           "rtl": LOW_POWER_RTL, "release": "1.4"}
VIDEO_14 = {"top": "lsc_video_in", "files": ["lsc_clock_gate", "lsc_video_in"], "macros": [],
            "reset": {"sw_rst_n": 0}, "scan_en": True, "rtl": LOW_POWER_RTL, "release": "1.4"}

LINEBUF_14 = {"top": "lsc_linebuf_rows", "files": ["lsc_clock_gate", "lsc_ram_1024x32", "lsc_linebuf"],
              "macros": ["RM_IHPSG13_1P_1024x32_c2_bm_bist"], "extra": [("lsc_linebuf_rows", linebuf_rows)],
              "reset": {"sw_rst_n": 0}, "reset_cycles": 4, "scan_en": True, "rtl": LOW_POWER_RTL, "release": "1.4"}
RESAMPLE_14 = {"top": "lsc_resample_rows", "files": ["lsc_clock_gate", "lsc_resample_weights", "lsc_resample"],
               "macros": [], "extra": [("lsc_resample_rows", resample_rows("lsc_resample_rows"))], "mutation": None,
               "reset": {"sw_rst_n": 0}, "reset_cycles": 4, "scan_en": True, "rtl": LOW_POWER_RTL, "release": "1.4"}
BIST_14 = {"top": "lsc_sw_bist_seen", "files": ["lsc_clock_gate", "lsc_sw_bist"], "macros": [],
           "extra": [("lsc_sw_bist_seen", bist_seen)], "reset": {"rst_n": 0}, "reset_cycles": 4, "scan_en": True,
           "rtl": LOW_POWER_RTL, "release": "1.4"}

# Each claim is followed by its control, a like mutant that a port shows
PROOFS += [
    dict(DITHER_14, name="dither_line_start_1.4", mutants="lsc_sw_low_power 24, first half",
         claim="the mutated dither's pwm_line_start AND pwm_valid, and its other outputs, equal the dither",
         candidate_top="lsc_dither_masked", wrapper=DITHER_MASKED, mutation=DITHER_LINE_START, expect=0),
    dict(DITHER_14, name="dither_line_start_unmasked_1.4", mutants="lsc_sw_low_power 24, control",
         claim="the mutated dither differs from the dither at pwm_line_start",
         mutation=DITHER_LINE_START, expect=1, port="pwm_line_start"),
    dict(OUTPUT_14, name="output_line_start_1.4", mutants="lsc_sw_low_power 24, second half",
         claim="the output stage with pwm_line_start masked by pwm_valid equals the output stage as written",
         candidate_top="lsc_output_masked", wrapper=output_masked("lsc_output_masked", "pwm_valid"), expect=0),
    dict(OUTPUT_14, name="output_line_start_frame_1.4", mutants="lsc_sw_low_power 24, control",
         claim="the output stage with pwm_line_start masked by pwm_frame_start differs from it as written",
         candidate_top="lsc_output_framed", wrapper=output_masked("lsc_output_framed", "pwm_frame_start"),
         expect=1),
    dict(SW_14, name="dither_line_start_partition_1.4", mutants="lsc_sw_low_power 24, at the partition's ports",
         claim="lsc_sw with the mutated dither differs from lsc_sw as written at the partition's pwm_line_start",
         mutation=DITHER_LINE_START, expect=1, port="pwm_line_start"),

    dict(VIDEO_14, name="video_height_1.4", mutants="lsc_sw_low_power 91",
         claim="the video input taking the frame height in every waiting cycle equals it as written, at all ports",
         mutation=VIDEO_HEIGHT_WAITING, expect=0),
    dict(VIDEO_14, name="video_height_lost_1.4", mutants="lsc_sw_low_power 91, control",
         claim="the video input that never takes the frame height differs from it as written",
         mutation=VIDEO_HEIGHT_LOST, expect=1),

    # The register loads at every edge of the partition's clock, so the two edges of the proof's reset clear it. A
    # reset with that clock stopped still ends with both banks free, so a stale take finds no full bank.
    dict(SW_14, name="resample_bank_take_1.4", mutants="lsc_sw_low_power 32",
         claim="lsc_sw with coef_bank_take never reset equals lsc_sw as written, at all of its ports",
         mutation=RESAMPLE_BANK_TAKE, expect=0),
    dict(SW_14, name="resample_bank_take_shut_1.4", mutants="lsc_sw_low_power 32, control",
         claim="lsc_sw with coef_bank_take never set differs from lsc_sw as written",
         mutation=RESAMPLE_BANK_TAKE_SHUT, expect=1),

    # The register of bank 1 differs from the macro's read data only before the bank's first read, so from a start
    # of zeros the two agree throughout
    dict(BANK_14, name="bank_read_1.4", mutants="lsc_top_low_power 22",
         claim="the coefficient input with bank 1's read data register loaded every cycle equals it as written, at "
               "all ports, with each macro's read data held between reads and cleared with the register at power-up",
         mutation=BANK_READ_OPEN, expect=0),
    dict(BANK_14, name="bank_read_shut_1.4", mutants="lsc_top_low_power 22, control",
         claim="the coefficient input with bank 1's read data register never loaded differs from it as written, "
               "modelled as above", mutation=BANK_READ_SHUT, expect=1),

    # The read address of a line's last read is never used, and a load of rd_wm1 between reads can only come
    # after the last but one read has been issued, since credits return at least every other cycle
    dict(RESAMPLE_14, name="resample_rd_wm1_1.4", mutants="lsc_top_low_power 93",
         claim="the resampler with rd_wm1 loaded at every edge of start_clk equals it as written, at all ports, with "
               "steps from 0x0800 to 0x2000 and the read address seen only with a read", top="lsc_resample_steps",
         extra=[("lsc_resample_steps", resample_steps)], mutation=RESAMPLE_RD_WM1, expect=0,
         open=("no answer in 716 s with 4 threads: no relation between the registers was found. The claim rests on "
               "the credit count (a read is at most five cycles from the column buffer, so eight credits out leave "
               "an entry to pop) and on steps of 0x0800 or more (a line pops at least every other cycle), which "
               "the checker would need as invariants")),
    dict(RESAMPLE_14, name="resample_rd_wm1_held_1.4", mutants="lsc_top_low_power 93, control",
         claim="the resampler with rd_wm1 never loaded after the reset differs from it as written, seen as above",
         top="lsc_resample_steps", extra=[("lsc_resample_steps", resample_steps)], mutation=RESAMPLE_RD_WM1_HELD,
         expect=1, open="the control of a claim that is open, seen to differ at rd_addr in 4 s"),

    # The partition's bist_dout differs, and so does the top's where the partition's clock stops during a read
    # (isolation, including the two edges after prst_n in which the isolation synchronizer still holds its reset
    # value) or where the top's reset ends on a clock edge
    dict(SW_14, name="bist_read_1.4", mutants="lsc_top_low_power 97, at the partition's ports",
         claim="lsc_sw with its BIST read flag set without bist_en differs from lsc_sw as written at bist_dout",
         mutation=BIST_READ_OPEN, expect=1, port="bist_dout"),
    dict(TOP_14, name="bist_read_top_1.4", mutants="lsc_top_low_power 97, at the top's ports",
         claim="lsc_top with the partition's BIST read flag set without bist_en differs from lsc_top as written at "
               "bist_dout", mutation=BIST_READ_OPEN, expect=1, port="bist_dout"),
    dict(TOP_14, name="bist_read_powered_1.4", mutants="lsc_top_low_power 97, at the top's ports, no isolation",
         claim="lsc_top with the partition's BIST read flag set without bist_en differs from lsc_top as written at "
               "bist_dout, with pwr_iso_en held at 0", mutation=BIST_READ_OPEN, expect=1, port="bist_dout",
         constants={"scan_mode": 0, "pwr_iso_en": 0}),

    # While the partition's clock runs, the top takes the partition's bist_dout only four edges after a read
    dict(BIST_14, name="bist_read_seen_1.4", mutants="lsc_top_low_power 97, as the top takes it",
         claim="the partition's BIST return with its read flag set without bist_en, taken four edges after each "
               "read as the top takes it, equals it as written, at all ports", mutation=BIST_READ_OPEN, expect=0),
    dict(BIST_14, name="bist_read_seen_shut_1.4", mutants="lsc_top_low_power 97, control",
         claim="the partition's BIST return with its read flag never set, taken as the top takes it, differs from it "
               "as written", mutation=BIST_READ_SHUT, expect=1, port="bist_dout"),

    # In two halves joined at the line buffer's second row: the line buffer gives the same second row wherever
    # the read four edges before named two buffers, and the resampler weighs it by 0 elsewhere, since it gives
    # a line phase 0 wherever both rows lie in one buffer
    dict(LINEBUF_14, name="linebuf_split_rows_1.4", mutants="lsc_top_low_power 99, line buffer",
         claim="the line buffer with the second row loaded every cycle equals it as written, at all ports, with the "
               "second row seen only where the read four edges before named two buffers",
         mutation=LINEBUF_SPLIT_OPEN, expect=0),
    dict(LINEBUF_14, name="linebuf_split_rows_shut_1.4", mutants="lsc_top_low_power 99, line buffer, control",
         claim="the line buffer with the second row never loaded after the reset differs from it as written, with "
               "the second row seen as above", mutation=LINEBUF_SPLIT_SHUT, expect=1, port="rd_data_b"),
    dict(RESAMPLE_14, name="resample_other_row_1.4", mutants="lsc_top_low_power 99, resampler",
         claim="the resampler given another row wherever the read four edges before named one buffer equals it "
               "given its second row, at all ports", candidate_top="lsc_resample_rows_masked",
         wrapper=resample_rows("lsc_resample_rows_masked", 3), expect=0,
         open=("no answer in 627 s with 4 threads, and none in 635 s with unset_registers: chosen_after_reset: no "
               "relation between the registers was found. The claim rests on an invariant of one design (a line "
               "whose rows share a buffer has phase 0, in the descriptor, at the line's start and along the read "
               "pipeline), which the checker does not find alone"),
         settled_by="resample_other_row_induction_1.4"),
    dict(RESAMPLE_14, name="resample_other_row_early_1.4", mutants="lsc_top_low_power 99, resampler, control",
         claim="the resampler given another row by the read three edges before differs from it given its second "
               "row", candidate_top="lsc_resample_rows_early", wrapper=resample_rows("lsc_resample_rows_early", 2),
         expect=1, open="the control of a claim that is open, seen to differ at dg_addr_b in 47 s",
         settled_by="resample_other_row_early_model_1.4"),
]


# The AHB side and the tables alone, joined by their table handshake, which no other block reads. A table
# access can reach the read data register only through this pair, since lsc_ahb takes it at a read's
# acknowledge.
TABLE_LINKS = ("table_request", "table_select", "table_address", "table_write", "table_wdata", "table_busy",
               "table_ack", "table_rdata", "pclk_ready")


def table_path(rtl):
    ports, links, names = [], [], set()
    for line in port_lines(rtl, "lsc_ahb") + port_lines(rtl, "lsc_tables"):
        name = line.split()[-1]
        if name in names:
            continue
        names.add(name)
        if name in TABLE_LINKS:
            links.append("  logic " + " ".join(line.split()[2:]) + ";")
        else:
            ports.append(line)
    return module_text("lsc_table_path", ports, "\n" + "\n".join(links) + """

  lsc_ahb u_ahb (.*);

  lsc_tables u_tables (.*);
""")


# The pair alone is refuted, with its resets as free inputs, so the claim on the top's own reset order stays open
def table_open(seen):
    return (f"{seen}. The pair's resets are free inputs here, so the table logic can be reset alone for a cycle, "
            "which the top never does, and the trace was not read to its cause")


# The table read data register loaded at a write's acknowledge too, and never, as the control
TABLES_RDATA_WRITE = ("lsc_tables", [("  assign rdata_load = (state == READ3) && !access_write;\n",
                                      "  assign rdata_load = (state == READ3);\n")])
TABLES_RDATA_NEVER = ("lsc_tables", [("  assign rdata_load = (state == READ3) && !access_write;\n",
                                      "  assign rdata_load = 1'b0;\n")])


# Release 2.0 (make 1k-sources) keeps release 1.4's line buffer, BIST return and output stage, and widens the
# dither, the video input and the resampler, with its own macros
DERIVATIVE_RTL = "build/1k_src/rtl"
SW_FILES_20 = ["lsc_clock_gate", "lsc_ram_1024x32", "lsc_ram_1024x64", "lsc_ram_2p_1024x32", "lsc_resample_weights",
               "lsc_video_in", "lsc_linebuf", "lsc_resample", "lsc_coef_in", "lsc_calib", "lsc_dither", "lsc_sw_bist",
               "lsc_sw"]
SW_MACROS_20 = ["RM_IHPSG13_1P_1024x32_c2_bm_bist", "RM_IHPSG13_1P_1024x64_c2_bm_bist",
                "RM_IHPSG13_2P_1024x32_c2_bm_bist"]


# The dither of the release with its line marker masked by its own valid output
def dither_masked(rtl):
    return module_text("lsc_dither_masked", port_lines(rtl, "lsc_dither"), """
  logic line_start_raw;

  lsc_dither u_dither (.*, .pwm_line_start (line_start_raw));

  assign pwm_line_start = line_start_raw & pwm_valid;
""")


SW_20 = {"top": "lsc_sw", "files": SW_FILES_20, "macros": SW_MACROS_20, "reset": {"sw_rst_n": 0}, "scan_en": True,
         "rtl": DERIVATIVE_RTL, "release": "2.0"}
DITHER_20 = {"top": "lsc_dither", "files": ["lsc_clock_gate", "lsc_ram_2p_1024x32", "lsc_dither"],
             "macros": ["RM_IHPSG13_2P_1024x32_c2_bm_bist"], "reset": {"sw_rst_n": 0}, "scan_en": True,
             "rtl": DERIVATIVE_RTL, "release": "2.0"}
OUTPUT_20 = dict(OUTPUT_14, rtl=DERIVATIVE_RTL, release="2.0")
TOP_20 = dict(TOP_14, files=["lsc_sync", "lsc_reset_sync"] + SW_FILES_20[:-1] + [
                  "lsc_ram_1024x16", "lsc_sw", "lsc_ahb_regs", "lsc_cfg_cdc", "lsc_ahb", "lsc_tables", "lsc_timing",
                  "lsc_output", "lsc_clamp", "lsc_top"],
              macros=SW_MACROS_20 + ["RM_IHPSG13_1P_1024x16_c2_bm_bist"], rtl=DERIVATIVE_RTL, release="2.0")
VIDEO_20 = dict(VIDEO_14, rtl=DERIVATIVE_RTL, release="2.0")
LINEBUF_20 = dict(LINEBUF_14, rtl=DERIVATIVE_RTL, release="2.0")
BIST_20 = dict(BIST_14, rtl=DERIVATIVE_RTL, release="2.0")
TABLE_PATH_14 = {"top": "lsc_table_path", "files": ["lsc_sync", "lsc_clock_gate", "lsc_ram_1024x16", "lsc_ahb_regs",
                           "lsc_ahb", "lsc_tables"],
                 "macros": ["RM_IHPSG13_1P_1024x16_c2_bm_bist"], "extra": [("lsc_table_path", table_path)],
                 "clocks": ["pclk", "hclk"], "reset": {"prst_n": 0, "table_rst_n": 0, "ahb_hresetn": 0},
                 "scan_en": True, "rtl": LOW_POWER_RTL, "release": "1.4"}
TABLE_PATH_20 = dict(TABLE_PATH_14, rtl=DERIVATIVE_RTL, release="2.0")

# The claim rests on lsc_ahb taking the read data register only at a read's acknowledge, which follows that
# read's own load
PROOFS += [
    dict(TABLE_PATH_14, name="tables_rdata_write_1.4", mutants="lsc_top_low_power 90",
         claim="the AHB side and the tables with the read data register loaded at a write's acknowledge too equal "
               "them as written, at all ports of the pair", mutation=TABLES_RDATA_WRITE, expect=0,
         open=table_open("a difference at ahb_hrdata at frame 42756, found in 106 s")),
    dict(TABLE_PATH_14, name="tables_rdata_never_1.4", mutants="lsc_top_low_power 90, control",
         claim="the AHB side and the tables with the read data register never loaded differ from them as written "
               "at ahb_hrdata", mutation=TABLES_RDATA_NEVER, expect=1, port="ahb_hrdata",
         open="the control of a claim that is open, seen to differ at ahb_hrdata in 3 s"),
]

PROOFS += [
    dict(DITHER_20, name="dither_line_start_2.0", mutants="lsc_sw_1k 26, first half",
         claim="the mutated dither's pwm_line_start AND pwm_valid, and its other outputs, equal the dither",
         candidate_top="lsc_dither_masked", wrapper=dither_masked, mutation=DITHER_LINE_START, expect=0),
    dict(DITHER_20, name="dither_line_start_unmasked_2.0", mutants="lsc_sw_1k 26, control",
         claim="the mutated dither differs from the dither at pwm_line_start",
         mutation=DITHER_LINE_START, expect=1, port="pwm_line_start"),
    dict(OUTPUT_20, name="output_line_start_2.0", mutants="lsc_sw_1k 26, second half",
         claim="the output stage with pwm_line_start masked by pwm_valid equals the output stage as written",
         candidate_top="lsc_output_masked", wrapper=output_masked("lsc_output_masked", "pwm_valid"), expect=0),
    dict(OUTPUT_20, name="output_line_start_frame_2.0", mutants="lsc_sw_1k 26, control",
         claim="the output stage with pwm_line_start masked by pwm_frame_start differs from it as written",
         candidate_top="lsc_output_framed", wrapper=output_masked("lsc_output_framed", "pwm_frame_start"),
         expect=1),
    dict(SW_20, name="dither_line_start_partition_2.0", mutants="lsc_sw_1k 26, at the partition's ports",
         claim="lsc_sw with the mutated dither differs from lsc_sw as written at the partition's pwm_line_start",
         mutation=DITHER_LINE_START, expect=1, port="pwm_line_start"),

    dict(VIDEO_20, name="video_height_2.0", mutants="lsc_sw_1k 91",
         claim="the video input taking the frame height in every waiting cycle equals it as written, at all ports",
         mutation=VIDEO_HEIGHT_WAITING, expect=0),
    dict(VIDEO_20, name="video_height_lost_2.0", mutants="lsc_sw_1k 91, control",
         claim="the video input that never takes the frame height differs from it as written",
         mutation=VIDEO_HEIGHT_LOST, expect=1),

    dict(SW_20, name="bist_read_2.0", mutants="lsc_top_1k 97, at the partition's ports",
         claim="lsc_sw with its BIST read flag set without bist_en differs from lsc_sw as written at bist_dout",
         mutation=BIST_READ_OPEN, expect=1, port="bist_dout"),
    dict(TOP_20, name="bist_read_powered_2.0", mutants="lsc_top_1k 97, at the top's ports, no isolation",
         claim="lsc_top with the partition's BIST read flag set without bist_en differs from lsc_top as written at "
               "bist_dout, with pwr_iso_en held at 0", mutation=BIST_READ_OPEN, expect=1, port="bist_dout",
         constants={"scan_mode": 0, "pwr_iso_en": 0}),
    dict(BIST_20, name="bist_read_seen_2.0", mutants="lsc_top_1k 97, as the top takes it",
         claim="the partition's BIST return with its read flag set without bist_en, taken four edges after each "
               "read as the top takes it, equals it as written, at all ports", mutation=BIST_READ_OPEN, expect=0),
    dict(BIST_20, name="bist_read_seen_shut_2.0", mutants="lsc_top_1k 97, control",
         claim="the partition's BIST return with its read flag never set, taken as the top takes it, differs from it "
               "as written", mutation=BIST_READ_SHUT, expect=1, port="bist_dout"),

    dict(LINEBUF_20, name="linebuf_split_rows_2.0", mutants="lsc_top_1k 99, line buffer",
         claim="the line buffer with the second row loaded every cycle equals it as written, at all ports, with the "
               "second row seen only where the read four edges before named two buffers",
         mutation=LINEBUF_SPLIT_OPEN, expect=0),
    dict(LINEBUF_20, name="linebuf_split_rows_shut_2.0", mutants="lsc_top_1k 99, line buffer, control",
         claim="the line buffer with the second row never loaded after the reset differs from it as written, with "
               "the second row seen as above", mutation=LINEBUF_SPLIT_SHUT, expect=1, port="rd_data_b"),

    dict(TABLE_PATH_20, name="tables_rdata_write_2.0", mutants="lsc_top_1k 90",
         claim="the AHB side and the tables with the read data register loaded at a write's acknowledge too equal "
               "them as written, at all ports of the pair", mutation=TABLES_RDATA_WRITE, expect=0,
         open=table_open("a difference at ahb_hrdata at frame 36, found in 39 s, and at frame 94132, found in 203 s, "
                         "with the registers that have no reset powered up alike in both designs")),
    dict(TABLE_PATH_20, name="tables_rdata_never_2.0", mutants="lsc_top_1k 90, control",
         claim="the AHB side and the tables with the read data register never loaded differ from them as written "
               "at ahb_hrdata", mutation=TABLES_RDATA_NEVER, expect=1, port="ahb_hrdata",
         open="the control of a claim that is open, seen to differ at ahb_hrdata in 4 s"),
]


# Claims that the equivalence checker leaves open go to the model checker, on one copy of the resampler that
# holds both designs: the mutant's registers stand beside the design's own, and an assertion compares the two
# where they could differ. The clock gate is the kit cell's function, a latch open while the clock is low.
CLOCK_GATE_MODEL = """module lsc_clock_gate (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);
  logic enable;

  always_latch begin
    if (!clk) begin
      enable = en | test_en;
    end
  end

  assign gclk = clk & enable;
endmodule
"""


# The resampler of the release with a claim added. Inputs change only with a rising edge of pclk, as registers
# drive them in the partition, scan_en is 0, both steps keep to 0x0800 to 0x2000 as the registers hold them, and
# sw_rst_n is low for the first four cycles, which fill the registers that have no reset.
def resample_formal(claim):
    def text(rtl):
        source = open(os.path.join(rtl, "lsc_resample.sv")).read()
        inputs = [re.match(r"input\s+logic\s*(\[[^\]]*\])?\s*(\w+)", line).groups()
                  for line in port_lines(rtl, "lsc_resample") if line.startswith("input")]
        inputs = [(width or "", name) for width, name in inputs if name != "pclk"]
        ports = ("  input  logic        scan_en,\n  input  logic [29:0] other_row,\n"
                 "  (* gclk *) input logic step_clk\n);")
        source = source.replace("  input  logic        scan_en\n);", ports, 1)
        held = "\n".join(f"  logic {width:8} held_{name};" for width, name in inputs)
        take = "\n".join(f"    held_{name} <= {name};" for width, name in inputs)
        keep = "\n".join(f"      assume ({name} == held_{name});" for width, name in inputs)
        frame = f"""
  // Proof set-up
  logic [3:0]  steps = 4'd0;
  logic        last_pclk;
{held}

  always_ff @(posedge step_clk) begin
    last_pclk <= pclk;
    if (steps != 4'd15) begin
      steps <= steps + 4'd1;
    end
{take}
  end

  always_comb begin
    assume (pclk != last_pclk);
    assume (!scan_en);
    assume (snap_h_step >= 14'h0800 && snap_h_step <= 14'h2000);
    assume (snap_v_step >= 14'h0800 && snap_v_step <= 14'h2000);
    if (steps < 4'd9) begin
      assume (!sw_rst_n);
    end
    if (steps != 4'd0 && !(pclk && !last_pclk)) begin
{keep}
    end
  end
"""
        end = source.rstrip().rfind("endmodule")
        return source[:end] + frame + claim(source) + "\n" + source[end:]
    return text


# The second row as the claim gives it: as is where the read at a stage of the read pipeline named two buffers,
# another row where not. The vertical filter, the only reader of rd_data_b, weighs it by vt_weight_b at each
# load, so the two designs load the same sum where that weight is 0 or the rows agree.
def other_row(stage):
    def claim(source):
        return f"""
  // Second row of the claim
  logic [3:0]  split_delay;
  logic [29:0] second_row;

  always_ff @(posedge pclk) begin
    split_delay <= {{split_delay[2:0], rd_buf_a != rd_buf_b}};
  end

  assign second_row = split_delay[{stage}] ? rd_data_b : other_row;

  always_comb begin
    if (tk_valid[3] && vt_weight_b != 5'd0) begin
      assert (second_row == rd_data_b);
    end
  end
"""
    return claim


# The mutant's rd_wm1, loaded at every edge of start_clk (or never, as the control), and the read address that
# it gives. The line buffer takes the address only with a read.
def mutant_wm1(load):
    def claim(source):
        if "clamp_column" in source:
            follow = "clamp_column(v_follow, rd_wm1_mutant)"
        else:
            follow = "v_next[11] ? 10'd0 : (v_next > $signed({2'b00, rd_wm1_mutant})) ? rd_wm1_mutant : v_next[9:0]"
        return f"""
  // Registers of the mutant
  logic [9:0] rd_wm1_mutant;
  logic [9:0] rd_addr_mutant;

  always_ff @(posedge start_clk or negedge sw_rst_n) begin
    if (!sw_rst_n) begin
      rd_wm1_mutant <= 10'd0;
    end else begin
      rd_wm1_mutant <= {load};
    end
  end

  always_ff @(posedge pclk or negedge sw_rst_n) begin
    if (!sw_rst_n) begin
      rd_addr_mutant <= 10'd0;
    end else if (line_start) begin
      rd_addr_mutant <= addr_next;
    end else if (issue) begin
      rd_addr_mutant <= {follow};
    end
  end

  always_comb begin
    if (rd_en) begin
      assert (rd_addr_mutant == rd_addr);
    end
  end
"""
    return claim


# Each claim is proved for all time by the model checker's property-directed reachability, and each control is
# seen to fail within a bounded run from the reset. The early row's control fails only at step 101, which took
# 12 to 15 minutes, so it has a budget of its own.
def formal_claims(release, rtl, counts, open_wm1):
    mutant_92, mutant_97 = counts
    common = {"formal": True, "files": ["lsc_resample_weights"], "rtl": rtl, "release": release, "mutation": None}
    return [
        dict(common, name=f"resample_other_row_induction_{release}", mutants=f"{mutant_97}, resampler",
             claim="the resampler given another row wherever the read four edges before named one buffer equals it "
                   "given its second row, load by load at the vertical filter, the only reader of the row",
             formal_model=resample_formal(other_row(3)), mode="prove", expect=0),
        dict(common, name=f"resample_other_row_early_model_{release}", mutants=f"{mutant_97}, resampler, control",
             claim="the resampler given another row by the read three edges before differs from it given its second "
                   "row", formal_model=resample_formal(other_row(2)), mode="bmc", depth=140, expect=1,
             budget=2400),
        dict(common, name=f"resample_rd_wm1_induction_{release}", mutants=f"{mutant_92}",
             claim="the resampler with rd_wm1 loaded at every edge of start_clk gives the same read address as "
                   "written at every read, with steps from 0x0800 to 0x2000", formal_model=resample_formal(mutant_wm1(
                       "sf_src_wm1")), mode="prove", expect=0, open=open_wm1[0]),
        dict(common, name=f"resample_rd_wm1_held_model_{release}", mutants=f"{mutant_92}, control",
             claim="the resampler with rd_wm1 never loaded after the reset gives another read address at some read",
             formal_model=resample_formal(mutant_wm1("rd_wm1_mutant")), mode="bmc", depth=100, expect=1,
             open=open_wm1[1]),
    ]


# The address differs only where a line is left with two reads for two cycles without a pop while eight reads
# are out. Steps of 0x0800 or more pop at least every other cycle within a line, so that needs a line that ends
# with reads of its own still out, which the model checker would have to exclude by counting a line's pops
# against its reads, a sum of steps against the frame multiply. The bench cannot reach the state either, since
# the H_STEP register holds steps of 0x0800 to 0x2000.
WM1_OPEN = ("no answer in 900 s on one thread{first}: property-directed reachability found no invariant. The "
            "claim rests on a line popping exactly as many columns as it reads, which it does not find alone")
PROOFS += formal_claims("1.4", LOW_POWER_RTL, ("lsc_top_low_power 93", "lsc_top_low_power 99"), (
    WM1_OPEN.format(first=""),
    "the control of a claim that is open, seen to fail at step 81 of the bounded run in 23 s"))
PROOFS += formal_claims("2.0", DERIVATIVE_RTL, ("lsc_top_1k 93", "lsc_top_1k 99"), (
    WM1_OPEN.format(first=", and none in 1200 s in a first run of a like model"),
    "the control of a claim that is open, seen to fail at step 81 of the bounded run in 27 s"))


def run(command, log, cwd=None, env=None, timeout=None):
    with open(log, "w") as handle:
        return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd, env=env,
                              timeout=timeout).returncode


def verdict(log, report=None):
    lines = [line.split("] ", 3)[-1].strip() for line in open(log) if "Verdict:" in line or "difference for PO" in line]
    if not lines:
        return "no verdict in " + log

    # Add where and when the counterexample shows
    if report and os.path.exists(report) and any("NOT-EQUIVALENT" in line for line in lines):
        lines.append("(" + json.load(open(report)).get("why", "") + ")")
    return " ".join(lines)


def library_list(proof):
    return [CELL_LIB] + [os.path.join(KIT, "sg13g2_sram", "lib", macro + "_slow_1p08V_125C.lib")
                         for macro in proof["macros"]]


def write_job(path, golden, candidate, top, candidate_top, proof, name):
    libraries = ", ".join(f"'{lib}'" for lib in library_list(proof))
    reset = ", ".join(f"{port}: {level}" for port, level in proof["reset"].items())
    lines = [
        "input_paths:",
        f"  - ['{golden}', '{golden}.boxes']",
        f"  - ['{candidate}', '{golden}.boxes']",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{candidate_top}'",
        f"liberty_files: [{libraries}]",
        "mode: reset",
        f"reset: {{{reset}}}",
        f"reset_cycles: {proof.get('reset_cycles', 2)}",
    ]
    constants = dict({"scan_en": 0} if proof["scan_en"] else {}, **proof.get("constants", {}))
    if constants:
        lines.append("constants: {" + ", ".join(f"{port}: {level}" for port, level in constants.items()) + "}")
    clocks = proof.get("clocks", ["pclk"])
    if len(clocks) > 1:
        lines.append("control_rule: off")
    lines += [
        f"golden_x: {proof.get('golden_x', 'free')}",
        "coarse_cells: true",
        "clock: [" + ", ".join(f"'{clock}'" for clock in clocks) + "]",
        f"threads: {THREADS}",
        f"budget_wall_s: {WALL_SECONDS}",
        f"report_json: '{name}.json'",
        f"trace_vcd: '{name}.vcd'",
        f"log_file: '{name}.log'",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def edit(proof, files, mutations, folder):
    files = list(files)
    if isinstance(mutations, tuple):
        mutations = [mutations]
    for mutation in mutations or []:
        module, changes = mutation[0], mutation[-1]
        renamed = mutation[1] if len(mutation) == 3 else module
        source = next(name for name in files if os.path.basename(name) == module + ".sv")
        target = os.path.join(folder, renamed + ".sv")
        text = open(source).read()
        for old, new in changes:
            if text.count(old) != 1:
                sys.exit(f"mutant_proofs: {proof['name']}: the text to change occurs {text.count(old)} times "
                         f"in {source}")
            text = text.replace(old, new)
        open(target, "w").write(text)
        if renamed == module:
            files[files.index(source)] = target
        else:
            files.append(target)
    return files


def prove(proof, rtl, work):
    folder = os.path.join(work, proof["name"])
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(os.path.join(folder, "in"))
    os.makedirs(os.path.join(folder, "golden"))
    os.makedirs(os.path.join(folder, "src"))
    golden_files = [os.path.join(rtl, name + ".sv") for name in proof["files"]]

    # Change both designs alike where a model stands in for a macro
    golden_files = edit(proof, golden_files, proof.get("model"), os.path.join(folder, "golden"))
    for module, text in proof.get("extra", []):
        if callable(text):
            text = text(rtl)
        open(os.path.join(folder, "golden", module + ".sv"), "w").write(text)
        golden_files.append(os.path.join(folder, "golden", module + ".sv"))

    # Write the mutated copies of RTL files, in place of the file or as a module of a new name beside it
    candidate_files = edit(proof, golden_files, proof["mutation"], os.path.join(folder, "src"))
    candidate_top = proof.get("candidate_top", proof["top"])
    if "wrapper" in proof:
        wrapper = os.path.join(folder, "src", candidate_top + ".sv")
        text = proof["wrapper"]
        open(wrapper, "w").write(text(rtl) if callable(text) else text)
        candidate_files.append(wrapper)

    # Reference of the RTL as written
    libs = []
    for lib in library_list(proof):
        libs += ["--lib", lib]
    status = run(["gatesyn", "ref", "--top", proof["top"]] + libs + ["--findings", "in/golden.findings",
                  "-o", "in/golden.v"] + golden_files, os.path.join(folder, "golden_ref.log"), cwd=folder)
    if status != 0:
        sys.exit(f"mutant_proofs: {proof['name']}: reference of the RTL failed")

    # Netlist of the candidate, every register kept, and its own reference
    script = os.path.join(folder, "candidate.tcl")
    open(script, "w").write(
        f"set_thread_count {THREADS}\n"
        "foreach lib $::env(LIB_FILES) { read_liberty $lib }\n"
        "set_dont_use {sg13g2_sdfrbp* sg13g2_slgcp_1 sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dl*}\n"
        f"read_rtl -top {candidate_top} {{*}}$::env(RTL_FILES)\n"
        "set_register_policy keep\n"
        "set_keep_registers\n"
        "set_design_rules -same_polarity\n"
        f"link_design {candidate_top}\n"
        "set gates [get_cells -hierarchical -quiet *u_cell]\n"
        "if {[llength $gates]} { set_dont_touch $gates }\n"
        "synthesize\n"
        "write_netlist -noattr in/candidate.v\n"
        "write_reference -findings in/candidate_ref.findings in/candidate_ref.v\n")
    env = dict(os.environ, LIB_FILES=" ".join(library_list(proof)), RTL_FILES=" ".join(candidate_files))
    status = run(["gatesyn", script], os.path.join(folder, "candidate_synth.log"), cwd=folder, env=env)
    if status != 0:
        sys.exit(f"mutant_proofs: {proof['name']}: synthesis of the candidate failed")

    # The netlist against its own RTL, then against the RTL as written
    results = {}
    for check, golden, top, expect in [("synthesis", "in/candidate_ref.v", candidate_top, 0),
                                       ("claim", "in/golden.v", proof["top"], proof["expect"])]:
        write_job(os.path.join(folder, check + ".yaml"), golden, "in/candidate.v", top, candidate_top, proof, check)
        start = time.time()
        try:
            status = run(["eqcheck", "--config", check + ".yaml"], os.path.join(folder, check + ".out"), cwd=folder,
                         timeout=WALL_SECONDS + 300)
        except subprocess.TimeoutExpired:
            status = "timeout"
        seconds = time.time() - start
        log = os.path.join(folder, check + ".log")
        text = verdict(log if os.path.exists(log) else os.path.join(folder, check + ".out"),
                       os.path.join(folder, check + ".json"))

        # A difference counts only at the port that the claim names
        if check == "claim" and status == 1 and "port" in proof \
                and not re.search(rf"difference for PO: {proof['port']}(\[\d+\])? ", text):
            status = f"1 at another port than {proof['port']}"
        results[check] = (status, expect, seconds, text)
        print(f"mutant_proofs: {proof['name']} {check}: exit {status} (expected {expect}) in {seconds:.0f} s",
              flush=True)
    return results


# A claim on the model checker: the instrumented resampler, the clock gate's model and the weights, one run
def prove_formal(proof, rtl, work):
    folder = os.path.join(work, proof["name"])
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    open(os.path.join(folder, "lsc_resample.sv"), "w").write(proof["formal_model"](rtl))
    open(os.path.join(folder, "lsc_clock_gate.sv"), "w").write(CLOCK_GATE_MODEL)
    shutil.copy(os.path.join(rtl, "lsc_resample_weights.sv"), folder)
    files = ["lsc_resample_weights.sv", "lsc_clock_gate.sv", "lsc_resample.sv"]
    engine = "abc pdr" if proof["mode"] == "prove" else "smtbmc yices"
    depth = f"depth {proof['depth']}\n" if "depth" in proof else ""
    open(os.path.join(folder, "claim.sby"), "w").write(
        f"[options]\nmode {proof['mode']}\n{depth}multiclock on\n\n[engines]\n{engine}\n\n[script]\n"
        f"read_slang {' '.join(files)} --top lsc_resample -G H_TAPS=4\nprep -top lsc_resample\n\n"
        "[files]\n" + "\n".join(files) + "\n")

    start = time.time()
    try:
        run(["sby", "-f", "claim.sby"], os.path.join(folder, "claim.out"), cwd=folder,
            timeout=proof.get("budget", WALL_SECONDS))
    except subprocess.TimeoutExpired:
        pass
    seconds = time.time() - start
    lines = open(os.path.join(folder, "claim.out")).read().splitlines()
    done = [line for line in lines if " DONE (" in line]
    if done and "DONE (PASS" in done[-1]:
        status = 0
        text = ("PASS: the property holds in every reachable state (property-directed reachability)"
                if proof["mode"] == "prove" else f"PASS: no difference within {proof['depth']} steps")
    elif done and "DONE (FAIL" in done[-1]:
        status = 1
        failed = [line.split("summary: ", 1)[-1].strip() for line in lines if "failed assertion" in line]
        text = "FAIL: " + (failed[0] if failed else done[-1].split("] ", 1)[-1])
    else:
        status = "no answer"
        text = (f"no answer in {seconds:.0f} s" if not done else done[-1].split("] ", 1)[-1])
    results = {"model check": (status, proof["expect"], seconds, text)}
    print(f"mutant_proofs: {proof['name']} model check: {status} (expected {proof['expect']}) in {seconds:.0f} s",
          flush=True)
    return results


def main():
    work = os.path.realpath(sys.argv[1] if len(sys.argv) > 1 else os.path.join(ROOT, "build", "mutant_proofs"))
    rtl_name = sys.argv[2] if len(sys.argv) > 2 else "rtl"
    rtl = os.path.realpath(os.path.join(ROOT, rtl_name))
    release = sys.argv[3] if len(sys.argv) > 3 else ""
    names = sys.argv[4:]
    os.makedirs(work, exist_ok=True)

    # Pick the release's claims, or some of them by name. Open claims run only by name.
    proofs = [proof for proof in PROOFS if proof.get("release", "") == release
              and (proof["name"] in names if names else "open" not in proof)]
    if not proofs or len(proofs) < len(names):
        sys.exit(f"mutant_proofs: no claim or an unknown name for release '{release}': {' '.join(names)}")
    skipped = [proof for proof in PROOFS if proof.get("release", "") == release and "open" in proof
               and proof not in proofs]
    title = f"release {release} " if release else ""
    checkers = "eqcheck and sby" if any(proof.get("formal") for proof in proofs) else "eqcheck"
    summary = [f"Written by tools/mutant_proofs.py: {checkers} verdicts of the {title}mutant proofs, on "
               + rtl_name, ""]
    failed = 0
    for proof in proofs:
        print(f"mutant_proofs: {proof['name']}: {proof['claim']}", flush=True)
        sources = os.path.realpath(os.path.join(ROOT, proof["rtl"])) if "rtl" in proof else rtl
        if not os.path.isdir(sources):
            sys.exit(f"mutant_proofs: {proof['name']}: no sources in {sources}; run make metal-eco-sources "
                     "or make low-power-sources first")
        results = (prove_formal if proof.get("formal") else prove)(proof, sources, work)
        summary.append(f"{proof['name']} ({proof['mutants']})")
        summary.append(f"  claim: {proof['claim']}")
        if "rtl" in proof:
            summary.append(f"  sources: {proof['rtl']}")
        for check, (status, expect, seconds, text) in results.items():
            mark = "as expected" if status == expect else "UNEXPECTED"
            failed += status != expect
            summary.append(f"  {check}: exit {status}, {mark}, {seconds:.0f} s: {text}")
        summary.append("")

    # List the open claims, which are not run, and the claim that settles a survivor in another way
    for proof in skipped:
        summary.append(f"{proof['name']} ({proof['mutants']}), open and not run")
        summary.append(f"  claim: {proof['claim']}")
        summary.append(f"  seen: {proof['open']}")
        if "settled_by" in proof:
            summary.append(f"  settled by: {proof['settled_by']}")
        summary.append("")
    run = len(proofs)
    unsettled = [proof for proof in skipped if "settled_by" not in proof]
    verdict = f"every verdict of the {run} claims run as expected" if failed == 0 else f"FAIL ({failed} unexpected)"
    opened = f"; {len(unsettled)} claims open and not run, so their survivors stay unproved" if unsettled else ""
    summary.append("RESULT " + verdict + opened)
    open(os.path.join(work, "summary.txt"), "w").write("\n".join(summary) + "\n")
    print("\n".join(summary))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
