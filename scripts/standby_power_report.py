#!/usr/bin/env python3
"""Standby power of the VDD domain from the router's power reports."""

import argparse
import json
import re
import sys
from pathlib import Path

GROUPS = (("Clock", "clock"), ("Sequential", "register"), ("Combinational", "combinational"), ("Macro", "macro"),
          ("Pad", "pad"), ("Total", "total"))
TABLES = ("u_tables.u_dg0.u_macro", "u_tables.u_dg1.u_macro", "u_tables.u_dg2.u_macro", "u_tables.u_pwm0.u_macro",
          "u_tables.u_pwm1.u_macro", "u_tables.u_pwm2.u_macro")
MIN_ANNOTATED = 0.95


def fail(message):
    print(f"standby_power_report: FAIL: {message}")
    sys.exit(1)


# Window of the simulation, from the lines of the window monitor
def read_window(path):
    text = Path(path).read_text(errors="replace")
    window = re.search(r"^STANDBY window 1 from ([0-9.]+) to ([0-9.]+) ns, (\d+) pclk and (\d+) hclk edges$", text, re.M)
    if not window or not re.search(r"^STANDBY dump .* ends$", text, re.M):
        fail(f"{path}: the simulation did not reach the end of the first VDD_SW-off window")
    before_end = text[:window.start()]
    failures = [line for line in before_end.splitlines() if "FAIL" in line or "Error" in line or "error:" in line]
    if failures:
        fail(f"{path}: the run failed before the window ended: {failures[0]}")
    if not re.search(r"iso: VDD_SW off", before_end):
        fail(f"{path}: the power model did not switch VDD_SW off")
    start, end = float(window.group(1)), float(window.group(2))
    return {"start_ns": start, "end_ns": end, "pclk": int(window.group(3)), "hclk": int(window.group(4))}


# First and last time of the dump, in its own steps
def dump_span(path):
    first = last = None
    scale = None
    with open(path, "rb") as dump:
        for line in dump:
            if line.startswith(b"$timescale"):
                scale = line.split()[1:3]
            if line.startswith(b"#"):
                first = int(line[1:])
                break
        dump.seek(0, 2)
        size = dump.tell()
        dump.seek(max(0, size - (1 << 16)))
        for line in dump.read().splitlines():
            if line.startswith(b"#"):
                last = int(line[1:])
    if scale != [b"1", b"ps"] or first is None or last is None:
        fail(f"{path}: no time scale of 1 ps or no time step in the dump")
    return first, last


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sim-log", required=True)
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--power-dir", required=True)
    parser.add_argument("--release", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    power_dir = Path(args.power_dir)

    # Window and dump
    window = read_window(args.sim_log)
    first, last = dump_span(args.vcd)
    start_ps, end_ps = round(window["start_ns"] * 1000), round(window["end_ns"] * 1000)
    if abs(first - start_ps) > 1 or abs(last - end_ps) > 1:
        fail(f"the dump spans {first} to {last} ps, the window {start_ps} to {end_ps} ps")
    window_ns = window["end_ns"] - window["start_ns"]
    print(f"standby_power_report: window {window['start_ns']:.3f} to {window['end_ns']:.3f} ns, {window['pclk']} pclk edges")

    # Annotation
    annotation = (power_dir / "annotation.txt").read_text()
    counts = {}
    for line in annotation.splitlines():
        words = line.split()
        if len(words) == 2 and words[1].isdigit():
            counts[words[0]] = int(words[1])
    if "unannotated" not in counts:
        fail(f"{power_dir / 'annotation.txt'}: unread annotation counts")
    annotated = sum(value for name, value in counts.items() if name != "unannotated")
    share = annotated / (annotated + counts["unannotated"])
    if share < MIN_ANNOTATED:
        fail(f"only {share:.1%} of the pins have activity from the dump ({annotated} of "
             f"{annotated + counts['unannotated']}), at least {MIN_ANNOTATED:.0%} are needed")

    # Groups
    groups = json.loads((power_dir / "groups.json").read_text())
    for name, _ in GROUPS:
        if name not in groups:
            fail(f"{power_dir / 'groups.json'}: no group {name}")

    # Instances
    instances = {}
    for line in (power_dir / "instances.tsv").read_text().splitlines()[1:]:
        name, cell, internal, switching, leakage, total = line.split("\t")
        instances[name.replace("\\", "")] = {"cell": cell, "internal": float(internal), "switching": float(switching),
                                             "leakage": float(leakage), "total": float(total)}
    if "u_sw" not in instances:
        fail("no partition instance u_sw in the top's netlist")
    if instances["u_sw"]["total"] != 0.0:
        fail(f"the partition's view books {instances['u_sw']['total'] * 1e3:.4f} mW, where VDD_SW off must count as 0")
    for name in TABLES:
        if name not in instances:
            fail(f"no table macro {name}")
    total_instances = sum(record["total"] for record in instances.values())
    if abs(total_instances - groups["Total"]["total"]) > 1e-3 * groups["Total"]["total"] + 1e-9:
        fail(f"the instances add up to {total_instances * 1e3:.4f} mW, the groups to {groups['Total']['total'] * 1e3:.4f} mW")

    # Activities of the clocks, outputs and table enables
    activity = {}
    for line in (power_dir / "activity.txt").read_text().splitlines():
        kind, name, density, duty, source = line.split()
        activity[name] = (float(density), float(duty), source)
    data_toggles = sum(density for name, (density, _, _) in activity.items() if name.startswith("ser_data["))
    table_enables = {name: density * window_ns * 1e-9 for name, (density, _, _) in activity.items()
                     if re.search(r"/A_(MEN|BIST_MEN)$", name)}

    # Units of the top
    units = {}
    for name, record in instances.items():
        unit = name.split(".")[0] if "." in name else "clock tree, repair and tie cells"
        units[unit] = units.get(unit, 0.0) + record["total"]

    mw = lambda watts: watts * 1e3
    lines = []
    lines.append(f"Standby power of the VDD domain, release {args.release}")
    lines.append("")
    lines.append("Generated by scripts/standby_power_report.py from the standby test of the locked testbench, run on both")
    lines.append("final netlists at zero delay with the partition behind the testbench's power model, and from the")
    lines.append("router's power analysis of the top's final netlist with its typical parasitics.")
    lines.append("")
    lines.append(f"The window is the standby test's first VDD_SW-off interval, from pwr_sw_rst_n falling behind the")
    lines.append(f"closed clamps at {window['start_ns']:.3f} ns to its rise at {window['end_ns']:.3f} ns "
                 f"({window_ns / 1000:.3f} us, {window['pclk']} pclk and {window['hclk']} hclk edges).")
    lines.append("The dump holds the top's own nets over exactly that window. The partition is counted as 0: its view")
    lines.append("books no power, and only its pins' capacitance loads the top's nets.")
    lines.append(f"{share:.1%} of the top's pins have their activity from the dump ({annotated} pins); the clock nets "
                 f"take pclk at {activity['pclk'][0] / 2e6:.1f} MHz and hclk")
    lines.append(f"at {activity['hclk'][0] / 2e6:.1f} MHz from the constraints, and gated clocks their dumped activity.")
    lines.append(f"Outputs blank: ser_data toggles {data_toggles * window_ns * 1e-9:.0f} times in the window, and "
                 f"ser_valid has a duty of {activity['ser_valid'][1]:.3f}.")
    busy = {name: count for name, count in table_enables.items() if count > 0.5}
    if busy:
        lines.append("Table enables that move in the window: " + ", ".join(
            f"{name} {count:.0f} transitions" for name, count in sorted(busy.items())) + ".")
    else:
        lines.append("No table's MEN or BIST MEN moves in the window.")
    lines.append("")
    lines.append("Power by group (mW)")
    lines.append("")
    lines.append(f"{'Group':<16} {'Internal':>10} {'Switching':>10} {'Leakage':>10} {'Total':>10} {'Share':>7}")
    for name, label in GROUPS:
        group = groups[name]
        lines.append(f"{label:<16} {mw(group['internal']):>10.4f} {mw(group['switching']):>10.4f} "
                     f"{mw(group['leakage']):>10.4f} {mw(group['total']):>10.4f} "
                     f"{group['total'] / groups['Total']['total']:>7.1%}")
    lines.append("")
    lines.append("The tables and the partition (mW)")
    lines.append("")
    lines.append(f"{'Instance':<26} {'Internal':>10} {'Switching':>10} {'Leakage':>10} {'Total':>10}")
    for name in TABLES + ("u_sw",):
        record = instances[name]
        lines.append(f"{name:<26} {mw(record['internal']):>10.5f} {mw(record['switching']):>10.5f} "
                     f"{mw(record['leakage']):>10.5f} {mw(record['total']):>10.5f}")
    lines.append("")
    lines.append("Power by unit of the top (mW)")
    lines.append("")
    lines.append(f"{'Unit':<34} {'Total':>10}")
    for unit, watts in sorted(units.items(), key=lambda item: -item[1]):
        if watts >= 1e-6:
            lines.append(f"{unit:<34} {mw(watts):>10.4f}")
    lines.append("")
    lines.append("Inputs")
    lines.append("")
    lines.append(f"Netlist: {args.netlist}")
    lines.append(f"Parasitics: {args.spef}")
    for lib in args.libs:
        lines.append(f"Liberty: {lib}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"standby_power_report: {mw(groups['Total']['total']):.4f} mW in standby; report {args.out}")


if __name__ == "__main__":
    main()
