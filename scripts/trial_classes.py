#!/usr/bin/env python3
"""Sort a trial timing's failing ends into units and path classes.

Reads what scripts/trial_timing.tcl wrote in one folder (MODE_CORNER.tsv, .classes, .paths.classes) and
writes a plain-text summary: the named classes with their worst setup slack, ends and failing ends in
every mode and corner; the failing ends grouped by unit and path class; and a short excerpt of the worst
path of each named class at one mode and corner.

usage: trial_classes.py TRIAL_DIR OUT_FILE [EXCERPT_MODE EXCERPT_CORNER]
"""

import re
import sys
from collections import defaultdict
from pathlib import Path

MODES = ["func", "standby", "shift", "capture"]
CORNERS = ["slow", "fast"]


def unit_of(pin):
    """The unit of an end: the partition's or the top's instance, as in u_sw/u_resample or u_tables."""
    name = pin.split("/")
    if name[0] == "u_sw" and len(name) > 1:
        return "u_sw/" + name[1].split(".")[0]
    if len(name) == 1:
        return "port"
    return name[0].split(".")[0]


def class_of(end, start):
    """The path class of one failing end, by its end and start."""
    if "u_macro/" in start and "DOUT" not in start:
        return "SRAM read"
    if "u_macro" in start:
        return "SRAM read"
    if ".m_prod" in end:
        return "resampler product"
    if ".s_acc" in end:
        return "resampler sum"
    if ".product_" in end:
        return "calibration product"
    if "u_dither." in end:
        return "dither"
    if re.search(r"u_tables\.pin_", end):
        return "lookup cycle 1"
    if "u_tables." in end and "u_macro/" in end:
        return "lookup cycle 2"
    if "bist" in end:
        return "BIST"
    if "/" not in end:
        return "output port"
    if "/" not in start:
        return "input port"
    return "other register to register"


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    folder = Path(sys.argv[1])
    out = Path(sys.argv[2])
    excerpt_mode = sys.argv[3] if len(sys.argv) > 3 else "func"
    excerpt_corner = sys.argv[4] if len(sys.argv) > 4 else "slow"
    lines = []

    # Named classes in every mode and corner
    classes = defaultdict(dict)
    order = []
    for mode in MODES:
        for corner in CORNERS:
            path = folder / f"{mode}_{corner}.classes"
            if not path.exists():
                sys.exit(f"trial_classes: {path} is missing")
            for row in path.read_text().splitlines():
                fields = row.split("\t")
                if len(fields) != 6:
                    sys.exit(f"trial_classes: unparsed line in {path}: {row}")
                _, _, name, worst, ends, failing = fields
                if name not in order:
                    order.append(name)
                classes[name][(mode, corner)] = (worst, ends, failing)
    lines.append("Named path classes: worst setup slack in ns / ends / failing ends")
    lines.append("")
    header = f"{'class':<52}" + "".join(f"{m + ' ' + c:>22}" for m in MODES for c in CORNERS)
    lines.append(header)
    for name in order:
        cells = []
        for mode in MODES:
            for corner in CORNERS:
                worst, ends, failing = classes[name].get((mode, corner), ("-", "", ""))
                cells.append(f"{worst + ' / ' + ends + ' / ' + failing if ends else worst:>22}")
        lines.append(f"{name:<52}" + "".join(cells))
    lines.append("")

    # Failing ends by unit and class
    groups = defaultdict(lambda: [0, None])
    total = 0
    for mode in MODES:
        for corner in CORNERS:
            path = folder / f"{mode}_{corner}.tsv"
            if not path.exists():
                sys.exit(f"trial_classes: {path} is missing")
            for row in path.read_text().splitlines():
                fields = row.split("\t")
                if len(fields) != 6:
                    sys.exit(f"trial_classes: unparsed line in {path}: {row}")
                _, _, check, slack, end, start = fields
                key = (mode, corner, check, unit_of(end), class_of(end, start))
                group = groups[key]
                group[0] += 1
                slack = float(slack)
                if group[1] is None or slack < group[1][0]:
                    group[1] = (slack, end, start)
                total += 1
    lines.append(f"Failing ends by mode, corner, check, unit and class ({total} in all)")
    lines.append("")
    lines.append(f"{'mode':<8}{'corner':<7}{'check':<6}{'unit':<22}{'class':<24}{'ends':>5}{'worst':>8}  worst end <- start")
    for key in sorted(groups, key=lambda k: (MODES.index(k[0]), k[1], k[2], groups[k][1][0])):
        count, (slack, end, start) = groups[key]
        mode, corner, check, unit, cls = key
        lines.append(f"{mode:<8}{corner:<7}{check:<6}{unit:<22}{cls:<24}{count:>5}{slack:>8.3f}  {end} <- {start}")
    if not groups:
        lines.append("none")
    lines.append("")

    # Excerpts of each named class's worst path
    path = folder / f"{excerpt_mode}_{excerpt_corner}.paths.classes"
    if not path.exists():
        sys.exit(f"trial_classes: {path} is missing")
    lines.append(f"Worst path of each named class, {excerpt_mode} at {excerpt_corner}: start, end, the clock arrivals, "
                 "the largest steps and the slack")
    lines.append("")
    for block in path.read_text().split("=== class: ")[1:]:
        name, _, text = block.partition("\n")
        # The report holds one path for each path group: take the one with the least slack
        body = None
        least = None
        for report in text.split("Startpoint: ")[1:]:
            report = "Startpoint: " + report
            found = re.search(r"(-?[\d.]+)\s+slack", report)
            if found and (least is None or float(found.group(1)) < least):
                least = float(found.group(1))
                body = report
        if body is None:
            lines.append(f"{name}: no path")
            continue
        start = re.search(r"Startpoint: (\S+)", body)
        end = re.search(r"Endpoint: (\S+)", body)
        slack = re.search(r"(-?[\d.]+)\s+slack", body)
        clocks = re.findall(r"^\s*([\d.]+)\s+[\d.]+\s+clock network delay", body, re.M)
        setup = re.search(r"(-?[\d.]+)\s+[\d.]+\s+library setup time", body)
        steps = []
        for row in body.splitlines():
            match = re.match(r"\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)", row)
            if match:
                steps.append((float(match.group(1)), match.group(3), match.group(4)))
        largest = sorted(steps, key=lambda s: -s[0])[:3]
        lines.append(f"{name}: slack {slack.group(1)} ns, {len(steps)} steps")
        lines.append(f"    {start.group(1)} -> {end.group(1)}")
        if len(clocks) == 2:
            lines.append(f"    clock arrival at launch {clocks[0]} ns, at capture {clocks[1]} ns; setup "
                         f"{setup.group(1) if setup else 'none (port)'} ns")
        lines.append("    largest steps: " + ", ".join(f"{d:.3f} {pin} ({cell})" for d, pin, cell in largest))
    out.write_text("\n".join(lines) + "\n")
    print(f"trial_classes: {len(order)} classes, {total} failing ends, written to {out}")


if __name__ == "__main__":
    main()
