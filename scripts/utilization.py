# Utilization of both levels over the top's core
import argparse
import os
import re
import sys

parser = argparse.ArgumentParser(description="Utilization of both levels over the top's core")
parser.add_argument("sw_def")
parser.add_argument("top_def")
parser.add_argument("--target", type=float, default=53.0, help="target in percent")
parser.add_argument("--tolerance", type=float, default=0.5, help="points either side of the target")
parser.add_argument("--spares", action="store_true", help="give the spare sets apart, and fail if a level has none")
parser.add_argument("--die-scale", type=float, help="judge the layout against its die scaled by this in x and y, "
                    "with the same core inset")
args = parser.parse_args()
TARGET_PCT = args.target
TOLERANCE_PCT = args.tolerance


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


sw_def, top_def = args.sw_def, args.top_def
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


def spare_area(path):
    """Area of the spare cells of a DEF (spare_NN_ROLE), which the cells above include, and their number."""
    text = open(path).read()
    section = text.split("\nCOMPONENTS", 1)[1].split("END COMPONENTS")[0]
    masters = re.findall(r"^\s*-\s+spare_\d+_\w+\s+(\S+)", section, re.M)
    return sum(sizes[master][0] * sizes[master][1] for master in masters), len(masters)


def def_die(path):
    """Die box of a DEF, in um."""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    box = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not box:
        sys.exit(f"utilization: no DIEAREA in {path} FAIL")
    return tuple(int(value) / units for value in box.groups())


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

# Another die of the same inset, for the probe
if args.die_scale:
    die = def_die(top_def)
    width, height = die[2] - die[0], die[3] - die[1]
    core_width = core[2] - core[0] - width * (1 - args.die_scale)
    core_height = core[3] - core[1] - height * (1 - args.die_scale)
    core_area = core_width * core_height
    print(f"utilization: judged against a die of {width * args.die_scale:.1f} x {height * args.die_scale:.1f} um "
          f"instead of {width:.1f} x {height:.1f} um, core {core_width:.2f} x {core_height:.2f} um")

sw_cells, sw_macros, sw_fill = level_area(sw_def, None)
top_cells, top_macros, top_fill = level_area(top_def, "lsc_sw")
used = sw_cells + sw_macros + top_cells + top_macros
utilization = 100 * used / core_area
print(f"utilization: lsc_sw cells {sw_cells / 1e6:.3f} mm2, macros {sw_macros / 1e6:.3f} mm2 (fill {sw_fill / 1e6:.3f} left out)")
print(f"utilization: lsc_top cells {top_cells / 1e6:.3f} mm2, macros {top_macros / 1e6:.3f} mm2 (fill {top_fill / 1e6:.3f} left out)")
failed = False
if args.spares:
    for level, path in (("lsc_sw", sw_def), ("lsc_top", top_def)):
        area, count = spare_area(path)
        print(f"utilization: {level} spare sets {area / 1e6:.4f} mm2 in {count} cells, counted with the cells", flush=True)
        if not count:
            print(f"utilization: {level} holds no spare set, so the release's area is not all placed FAIL")
            failed = True
verdict = "PASS" if abs(utilization - TARGET_PCT) <= TOLERANCE_PCT else "FAIL"
print(f"utilization: {utilization:.2f}% of the top's core of {core_area / 1e6:.3f} mm2 (target {TARGET_PCT:.0f}% within {TOLERANCE_PCT} points) {verdict}")
sys.exit(0 if verdict == "PASS" and not failed else 1)
