# Static IR reports of both levels for the hand-off
import json
import os
import shutil
import sys

# Supplies of each level, as the grid scripts connect them
LEVELS = {"lsc_sw": ["VDD_SW", "VSS"], "lsc_top": ["VDD", "VDD_SW", "VSS"]}

# The top's sign-off folder may be another run's, such as an ECO's
signoff_dir, handoff_dir = sys.argv[1:3]
folders = {"lsc_sw": "lsc_sw", "lsc_top": sys.argv[3] if len(sys.argv) > 3 else "lsc_top"}
failures = 0
for level, nets in LEVELS.items():
    out = os.path.join(signoff_dir, folders[level])
    report = os.path.join(out, "report.json")
    ir_dir = os.path.join(out, "ir")
    if not os.path.exists(report) or not os.path.isdir(ir_dir):
        print(f"ir_reports: {level} has no sign-off ir results in {out} FAIL", flush=True)
        failures += 1
        continue

    # Copy the ir folder whole
    target = os.path.join(handoff_dir, "ir", level)
    shutil.rmtree(target, ignore_errors=True)
    shutil.copytree(ir_dir, target)

    # Every supply needs its voltage map
    for net in nets:
        voltages = os.path.join(target, f"{net}.voltage.csv")
        if not os.path.exists(voltages):
            print(f"ir_reports: {level} {net} has no voltage map FAIL", flush=True)
            failures += 1

    # Print the drop figures and the check's verdict
    data = json.load(open(report))
    figures = data.get("figures", {})
    drops = {key: value for key, value in figures.items() if key.startswith("ir_drop")}
    status = data.get("checks", {}).get("ir", {}).get("status", "missing")
    print(f"ir_reports: {level} ir {status}, {drops}, copied to {target}", flush=True)
    if status in ("missing", "error"):
        failures += 1

print("ir_reports: " + ("FAIL" if failures else "PASS"), flush=True)
sys.exit(1 if failures else 0)
