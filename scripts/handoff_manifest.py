# Hand-off manifest
import argparse
import hashlib
import os
import re
import sys

LEVELS = ("lsc_top", "lsc_sw")
VIEW_CORNERS = ("slow", "typ", "fast")
EXTRACTION_CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
MODES = ("func", "standby", "shift", "capture")
SUPPLIES = {"lsc_top": ("VDD", "VDD_SW", "VSS"), "lsc_sw": ("VDD_SW", "VSS")}
SIMULATIONS = {"scan": "SCAN", "iso": "ISO"}
MANIFEST = "MANIFEST.rst"

# Kinds of file, first match wins: pattern, kind, level, where it applies, reader
RULES = [
    (r"(lsc_\w+)\.gds", "layout (GDS)", r"\1", "all", "chip GDS merge, DRC and LVS"),
    (r"(lsc_\w+)\.lef", "abstract (LEF)", r"\1", "all", "chip floorplan, placement and router"),
    (r"(lsc_top|lsc_sw)_(slow|typ|fast)\.lib", "timing view (Liberty)", r"\1", r"\2",
     "chip static timing and synthesis"),
    (r"(lsc_top)_shift_(slow|fast)\.lib", "timing view, shift mode (Liberty)", r"\1", r"shift, \2",
     "chip static timing of scan shift"),
    (r"(lsc_\w+)\.v", "netlist (Verilog)", r"\1", "all", "static timing, LVS, gate-level simulation"),
    (r"(lsc_top|lsc_sw)_(\w+)\.spef", "parasitics (SPEF)", r"\1", r"\2", "flat static timing"),
    (r"(lsc_top)_(\w+)\.sdc", "constraints (SDC)", r"\1", r"\2", "static timing of the block"),
    (r"(lsc_\w+)\.upf", "power intent (UPF)", r"\1", "every mode", "chip power intent and power-aware checks"),
    (r"ir/(lsc_\w+)/(\w+)\.log", "IR drop report", r"\1", r"\2", "chip power review"),
    (r"ir/(lsc_\w+)/(\w+)\.voltage\.csv", "IR voltage map", r"\1", r"\2", "chip power review"),
    (r"ir/(lsc_\w+)/(\w+)\.current\.csv", "IR current map", r"\1", r"\2", "chip power review"),
    (r"ir/(lsc_\w+)/(\w+)\.(tcl|log\.cmd)", "IR analysis script", r"\1", r"\2", "record only"),
    (r"sim/(scan|iso|xreset)\.log", "simulation log", "lsc_top with lsc_sw", r"\1", "review"),
    (r"sim/(scan|iso|xreset)\.verdict", "simulation verdict", "lsc_top with lsc_sw", r"\1", "review"),
    (r"sim/(scan|iso|xreset)_(\w+)\.log", "simulation log, bad input (fails)", "lsc_top with lsc_sw", r"\1, \2",
     "review"),
    (r"spares\.txt", "spare cell report", "lsc_top and lsc_sw", "all", "metal-only changes"),
    (r"masks\.txt", "mask list against the previous release", "lsc_top and lsc_sw", "all", "mask order"),
]


def classify(path, sim_logs=()):
    name = re.fullmatch(r"sim/(\w+)\.log", path)
    if name and name.group(1) in sim_logs:
        return "simulation log", "lsc_top with lsc_sw", name.group(1), "review"
    for pattern, kind, level, applies, reader in RULES:
        match = re.fullmatch(pattern, path)
        if match:
            return kind, match.expand(level), match.expand(applies), reader
    return "other", "", "", "not known"


def expected_files(shift_views, spare_report, masks, sim_logs=()):
    files = ["lsc_top.gds", "lsc_top.upf"]
    files += [f"sim/{name}.log" for name in sim_logs]
    if spare_report:
        files.append("spares.txt")
    if masks:
        files.append("masks.txt")
    if shift_views:
        files += [f"lsc_top_shift_{corner}.lib" for corner in ("slow", "fast")]
    for level in LEVELS:
        files.append(f"{level}.v")
        files.append(f"{level}.lef")
        files += [f"{level}_{corner}.lib" for corner in VIEW_CORNERS]
        files += [f"{level}_{corner}.spef" for corner in EXTRACTION_CORNERS]
        for net in SUPPLIES[level]:
            files += [f"ir/{level}/{net}.log", f"ir/{level}/{net}.voltage.csv"]
    files += [f"lsc_top_{mode}.sdc" for mode in MODES]
    for name in SIMULATIONS:
        files += [f"sim/{name}.log", f"sim/{name}.verdict"]
    return files


def last_verdict(path, word):
    found = ""
    with open(path, errors="replace") as log:
        for line in log:
            if re.fullmatch(rf"{word} (PASS|FAIL)", line.strip()):
                found = line.strip()
    return found


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def simple_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    border = "  ".join("=" * width for width in widths)
    lines = [border, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), border]
    for row in rows:
        lines.append("  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(border)
    return lines


parser = argparse.ArgumentParser(description="Write MANIFEST.rst of a hand-off folder")
parser.add_argument("handoff_dir")
parser.add_argument("run", help="run that made the files, such as signoff-4")
parser.add_argument("commit", help="commit that the run was built from")
parser.add_argument("--shift-views", action="store_true", help="the top's shift-mode views are part of the folder")
parser.add_argument("--spare-report", action="store_true", help="the spare cell report is part of the folder")
parser.add_argument("--masks", action="store_true", help="the mask list of a metal-only change is part of the folder")
parser.add_argument("--sim-log", action="append", default=[], metavar="NAME",
                    help="a further simulation log sim/NAME.log of the release, which must pass")
args = parser.parse_args()
for name in args.sim_log:
    if not re.fullmatch(r"\w+", name) or name in SIMULATIONS:
        sys.exit(f"handoff_manifest: '{name}' is no further simulation log name FAIL")

handoff_dir = args.handoff_dir
manifest_path = os.path.join(handoff_dir, MANIFEST)
if not re.fullmatch(r"[\w.-]+", args.run):
    sys.exit(f"handoff_manifest: '{args.run}' is no run name FAIL")
if not re.fullmatch(r"[0-9a-f]{7,40}(-dirty)?", args.commit):
    sys.exit(f"handoff_manifest: '{args.commit}' is no commit FAIL")
if not os.path.isdir(handoff_dir):
    sys.exit(f"handoff_manifest: {handoff_dir} is not a folder FAIL")

# Check the expected files
problems = []
expected = expected_files(args.shift_views, args.spare_report, args.masks, args.sim_log)
print(f"handoff_manifest: checking {len(expected)} expected files in {handoff_dir}", flush=True)
for name in expected:
    path = os.path.join(handoff_dir, name)
    if not os.path.isfile(path):
        problems.append(f"{name} is missing")
    elif os.path.getsize(path) == 0:
        problems.append(f"{name} is empty")

# The hand-off SDC must stand alone, so a chip's timer can read it without the project
for mode in MODES:
    path = os.path.join(handoff_dir, f"lsc_top_{mode}.sdc")
    if os.path.isfile(path):
        with open(path, errors="replace") as sdc:
            if any(re.match(r"\s*source\s", line) for line in sdc):
                problems.append(f"lsc_top_{mode}.sdc sources another file, so it is not self-contained")

# Each verdict must be a pass, and the last verdict of its log
for name, word in SIMULATIONS.items():
    log_path = os.path.join(handoff_dir, "sim", f"{name}.log")
    verdict_path = os.path.join(handoff_dir, "sim", f"{name}.verdict")
    if not (os.path.isfile(log_path) and os.path.isfile(verdict_path)):
        continue
    with open(verdict_path) as verdict_file:
        verdict = verdict_file.read().strip()
    from_log = last_verdict(log_path, word)
    if verdict != from_log:
        problems.append(f"sim/{name}.verdict says '{verdict}', its log ends with '{from_log}'")
    elif verdict != f"{word} PASS":
        problems.append(f"sim/{name}.verdict says '{verdict}'")

# A further log must end with its bench's pass
for name in args.sim_log:
    log_path = os.path.join(handoff_dir, "sim", f"{name}.log")
    if os.path.isfile(log_path):
        from_log = last_verdict(log_path, r"(?:ISO|BENCH|SCAN|XRESET)")
        if not from_log.endswith(" PASS"):
            problems.append(f"sim/{name}.log ends with '{from_log}', not a pass")

if problems:
    for problem in problems:
        print(f"handoff_manifest: {problem}", flush=True)
    if os.path.exists(manifest_path):
        os.remove(manifest_path)
        print(f"handoff_manifest: removed the old {MANIFEST}", flush=True)
    count = f"{len(problems)} problem" + ("s" if len(problems) > 1 else "")
    print(f"handoff_manifest: {count}, no manifest written FAIL", flush=True)
    sys.exit(1)

# Hash every file of the folder
present = []
for root, folders, names in os.walk(handoff_dir):
    folders.sort()
    for name in sorted(names):
        relative = os.path.relpath(os.path.join(root, name), handoff_dir).replace(os.sep, "/")
        if relative != MANIFEST:
            present.append(relative)
present.sort(key=lambda name: (name.count("/"), name))
print(f"handoff_manifest: hashing {len(present)} files", flush=True)
rows = []
total = 0
for name in present:
    path = os.path.join(handoff_dir, name)
    size = os.path.getsize(path)
    total += size
    kind, level, applies, reader = classify(name, args.sim_log)
    if kind == "other":
        print(f"handoff_manifest: {name} is of no known kind, listed as other", flush=True)
    rows.append([name, kind, level, applies, f"{size:,}", sha256(path), args.run, args.commit, reader])

# Write the manifest
header = ["File", "Kind", "Level", "Corner, mode or net", "Bytes", "SHA-256", "Run", "Commit", "Read by"]
lines = [
    ".. Generated by scripts/handoff_manifest.py from the files of this folder. Do not edit.",
    "",
    "lsc_top hand-off manifest",
    "=========================",
    "",
    f"Run {args.run}, commit {args.commit}. {len(rows)} files, {total:,} bytes.",
    "",
]
lines += simple_table(header, rows)
with open(manifest_path + ".new", "w") as manifest:
    manifest.write("\n".join(lines) + "\n")
os.replace(manifest_path + ".new", manifest_path)
print(f"handoff_manifest: wrote {manifest_path}, {len(rows)} files PASS", flush=True)
