# Utilization of both levels over the top's core
import os
import re
import sys

TARGET_PCT = 53.0
TOLERANCE_PCT = 0.5


def lef_sizes(paths):
    """Width and height of every macro and site of the LEF files, in um."""
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def def_masters(path):
    """Masters of the placed components of a DEF."""
    text = open(path).read()
    section = text.split("\nCOMPONENTS", 1)[1].split("END COMPONENTS")[0]
    return re.findall(r"^\s*-\s+\S+\s+(\S+)", section, re.M)


sw_def, top_def = sys.argv[1:3]
sizes = lef_sizes(os.environ["LEF_FILES"].split())


def level_area(path, skip_block):
    masters = def_masters(path)
    cells = macros = fill = 0.0
    for master in masters:
        width, height = sizes[master]
        area = width * height
        if master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
            fill += area
        elif master.startswith("RM_IHPSG13"):
            macros += area
        elif master == skip_block:
            continue
        else:
            cells += area
    return cells, macros, fill


def def_core(path):
    """Core box of a DEF, as the span of its rows, in um."""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if not rows:
        sys.exit(f"utilization: no rows in {path}")
    sizes = lef_sizes(os.environ["LEF_FILES"].split())
    x1 = y1 = float("inf")
    x2 = y2 = float("-inf")
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        width, height = sizes[site]
        x, y = int(x) / units, int(y) / units
        x1, y1 = min(x1, x), min(y1, y)
        x2 = max(x2, x + (int(count_x) - 1) * int(step_x) / units + width)
        y2 = max(y2, y + (int(count_y) - 1) * int(step_y) / units + height)
    return x1, y1, x2, y2


# Core of the top, from its rows as placed
core = def_core(top_def)
core_area = (core[2] - core[0]) * (core[3] - core[1])

sw_cells, sw_macros, sw_fill = level_area(sw_def, None)
top_cells, top_macros, top_fill = level_area(top_def, "lsc_sw")
used = sw_cells + sw_macros + top_cells + top_macros
utilization = 100 * used / core_area
print(f"utilization: lsc_sw cells {sw_cells / 1e6:.3f} mm2, macros {sw_macros / 1e6:.3f} mm2 (fill {sw_fill / 1e6:.3f} left out)")
print(f"utilization: lsc_top cells {top_cells / 1e6:.3f} mm2, macros {top_macros / 1e6:.3f} mm2 (fill {top_fill / 1e6:.3f} left out)")
verdict = "PASS" if abs(utilization - TARGET_PCT) <= TOLERANCE_PCT else "FAIL"
print(f"utilization: {utilization:.2f}% of the top's core of {core_area / 1e6:.3f} mm2 (target {TARGET_PCT:.0f}% within {TOLERANCE_PCT} points) {verdict}")
sys.exit(0 if verdict == "PASS" else 1)
