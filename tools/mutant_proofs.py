#!/usr/bin/env python3
# Equivalence proofs of surviving mutants

import os
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELL_LIB = os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_slow_1p08V_125C.lib")
THREADS = int(os.environ.get("EQUIV_THREADS", "4"))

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


def run(command, log, cwd=None, env=None):
    with open(log, "w") as handle:
        return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd, env=env).returncode


def verdict(log):
    lines = [line.split("] ", 3)[-1].strip() for line in open(log) if "Verdict:" in line or "difference for PO" in line]
    return " ".join(lines) if lines else "no verdict in " + log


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
        "reset_cycles: 2",
    ]
    if proof["scan_en"]:
        lines.append("constants: {scan_en: 0}")
    lines += [
        "golden_x: free",
        "coarse_cells: true",
        "clock: ['pclk']",
        f"threads: {THREADS}",
        "budget_wall_s: 900",
        f"report_json: '{name}.json'",
        f"log_file: '{name}.log'",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def prove(proof, rtl, work):
    folder = os.path.join(work, proof["name"])
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(os.path.join(folder, "in"))
    os.makedirs(os.path.join(folder, "src"))
    golden_files = [os.path.join(rtl, name + ".sv") for name in proof["files"]]

    # Write the mutated copy of one RTL file
    candidate_files = list(golden_files)
    if proof["mutation"]:
        module, changes = proof["mutation"]
        source = os.path.join(rtl, module + ".sv")
        text = open(source).read()
        for old, new in changes:
            if text.count(old) != 1:
                sys.exit(f"mutant_proofs: {proof['name']}: the text to change occurs {text.count(old)} times "
                         f"in {source}")
            text = text.replace(old, new)
        target = os.path.join(folder, "src", module + ".sv")
        open(target, "w").write(text)
        candidate_files[candidate_files.index(source)] = target
    candidate_top = proof.get("candidate_top", proof["top"])
    if "wrapper" in proof:
        wrapper = os.path.join(folder, "src", candidate_top + ".sv")
        open(wrapper, "w").write(proof["wrapper"])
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
        status = run(["eqcheck", "--config", check + ".yaml"], os.path.join(folder, check + ".out"), cwd=folder)
        seconds = time.time() - start
        text = verdict(os.path.join(folder, check + ".log")) if os.path.exists(os.path.join(folder, check + ".log")) \
            else verdict(os.path.join(folder, check + ".out"))
        results[check] = (status, expect, seconds, text)
        print(f"mutant_proofs: {proof['name']} {check}: exit {status} (expected {expect}) in {seconds:.0f} s",
              flush=True)
    return results


def main():
    work = os.path.realpath(sys.argv[1] if len(sys.argv) > 1 else os.path.join(ROOT, "build", "mutant_proofs"))
    rtl = os.path.realpath(sys.argv[2] if len(sys.argv) > 2 else os.path.join(ROOT, "rtl"))
    os.makedirs(work, exist_ok=True)
    summary = ["Written by tools/mutant_proofs.py: eqcheck verdicts of the mutant proofs, on "
               + os.path.relpath(rtl, ROOT), ""]
    failed = 0
    for proof in PROOFS:
        print(f"mutant_proofs: {proof['name']}: {proof['claim']}", flush=True)
        sources = os.path.realpath(os.path.join(ROOT, proof["rtl"])) if "rtl" in proof else rtl
        if not os.path.isdir(sources):
            sys.exit(f"mutant_proofs: {proof['name']}: no sources in {sources}; run make metal-eco-sources first")
        results = prove(proof, sources, work)
        summary.append(f"{proof['name']} ({proof['mutants']})")
        summary.append(f"  claim: {proof['claim']}")
        if "rtl" in proof:
            summary.append(f"  sources: {proof['rtl']}")
        for check in ("synthesis", "claim"):
            status, expect, seconds, text = results[check]
            mark = "as expected" if status == expect else "UNEXPECTED"
            failed += status != expect
            summary.append(f"  {check}: exit {status}, {mark}, {seconds:.0f} s: {text}")
        summary.append("")
    summary.append("RESULT " + ("PASS" if failed == 0 else f"FAIL ({failed} unexpected)"))
    open(os.path.join(work, "summary.txt"), "w").write("\n".join(summary) + "\n")
    print("\n".join(summary))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
