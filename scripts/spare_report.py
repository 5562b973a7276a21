# Spare cell report of both levels
import argparse
import hashlib
import math
import os
import re
import sys

SET_CELLS = ["inv_0", "inv_1", "nand2_0", "nand2_1", "nor2_0", "nor2_1", "nand3|nor3", "a21oi", "o21ai", "mux2", "xor2",
             "buf", "flop", "tielo", "tiehi"]
SPARE_NAME = re.compile(r"spare_(\d+)_(\w+)$")
PARTITION_MASTER = "lsc_sw"
TABLE_MASTER = "RM_IHPSG13_1P_1024x16_c2_bm_bist"
FARTHEST = 5


def lef_macros(paths):
    """Size in um and class of every macro of the LEF files."""
    macros = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": None, "class": ""}
            elif name and words and words[0] == "SIZE" and len(words) >= 4:
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words and words[0] == "CLASS":
                macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[:2] == ["END", name]:
                name = None
    return macros


def def_components(path, macros):
    """Name, master and box in um of every placed component of a DEF."""
    text = open(path).read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    section = text.split("\nCOMPONENTS", 1)[1].split("\nEND COMPONENTS", 1)[0]
    components = []
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)([^;]*);", section):
        name, master, rest = match.groups()
        place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", rest)
        if not place:
            continue
        if master not in macros or macros[master]["size"] is None:
            sys.exit(f"spare_report: {path}: master {master} is in no LEF given")
        width, height = macros[master]["size"]
        if place.group(3) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x = int(place.group(1)) / units
        y = int(place.group(2)) / units
        components.append((re.sub(r"\\(.)", r"\1", name), master, (x, y, x + width, y + height)))
    return components


def def_connections(path):
    """Pins of every component on each net of a DEF, as instance to list of (pin, net)."""
    text = open(path).read()
    section = text.split("\nNETS", 1)[1].split("\nEND NETS", 1)[0]
    pins = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+((?:\(\s*\S+\s+\S+\s*\)\s*)*)", section, re.M):
        net = re.sub(r"\\(.)", r"\1", match.group(1))
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2)):
            if instance != "PIN":
                pins.setdefault(re.sub(r"\\(.)", r"\1", instance), []).append((pin, net))
    return pins


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def inside(box, area):
    """Whether a box's centre lies in an area."""
    x, y = centre(box)
    return area[0] <= x <= area[2] and area[1] <= y <= area[3]


def percentile(values, share):
    """Nearest-rank percentile of a list."""
    ordered = sorted(values)
    return ordered[max(0, math.ceil(share * len(ordered)) - 1)]


def counted(name, master, macros):
    """Standard cells that a fix may need a spare for: no spare, fill, tap, tie or antenna diode."""
    kind = macros[master]["class"]
    if not kind.startswith("CORE") or kind in ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL"):
        return False
    if name.startswith("spare_") or re.match(r"sg13g2_(tielo|tiehi|fill|decap|antenna)", master) or "tap" in master:
        return False
    return True


def distances(cells, sets, metric):
    """Distance from each cell's centre to the nearest set's centre, straight or along the routing grid."""
    centres = [entry["centre"] for entry in sets.values()]
    found = []
    for name, box in cells:
        x, y = centre(box)
        if metric == "straight":
            found.append(min(math.hypot(x - set_x, y - set_y) for set_x, set_y in centres))
        else:
            found.append(min(abs(x - set_x) + abs(y - set_y) for set_x, set_y in centres))
    return found


def distance_lines(title, cells, sets):
    """Maximum, mean and 95th percentile of the distances, and the farthest cells."""
    straight = distances(cells, sets, "straight")
    grid = distances(cells, sets, "grid")
    lines = [f"Distance to the nearest set, {title}, {len(cells)} cells (um): straight max {max(straight):.1f}, "
             f"mean {sum(straight) / len(straight):.1f}, 95th percentile {percentile(straight, 0.95):.1f}; "
             f"along x and y max {max(grid):.1f}, mean {sum(grid) / len(grid):.1f}, "
             f"95th percentile {percentile(grid, 0.95):.1f}"]
    for distance, (name, box) in sorted(zip(straight, cells), key=lambda pair: -pair[0])[:FARTHEST]:
        x, y = centre(box)
        lines.append(f"{'':>6}{distance:7.1f} um  {name} at {x:.2f}, {y:.2f}")
    return lines


def spare_use(sets, connections):
    """Spare cells with a pin on a net other than their own set's tie nets, and tie nets with outside pins."""
    used = {}
    tie_loads = {}
    for index, entry in sets.items():
        own = {f"spare_{index:02d}_lo", f"spare_{index:02d}_hi"}
        members = {f"spare_{index:02d}_{role}" for role, master, box in entry["cells"]}
        for role, master, box in entry["cells"]:
            name = f"spare_{index:02d}_{role}"
            foreign = [(pin, net) for pin, net in connections.get(name, []) if net not in own]
            if foreign:
                used[name] = sorted(foreign)
        for net in sorted(own):
            outside = sorted(f"{instance} {pin}" for instance, pins in connections.items() if instance not in members
                             for pin, pin_net in pins if pin_net == net)
            if outside:
                tie_loads[net] = outside
    return used, tie_loads


def level_report(level, path, macros, lines, use=None):
    """Sets, cells and distances of one level; returns the number of sets, or with use the found use too."""
    components = def_components(path, macros)
    lines.append(f"Level {level} ({os.path.basename(path)}, sha256 {hashlib.sha256(open(path, 'rb').read()).hexdigest()[:12]})")
    lines.append("")

    # Group the spares into sets
    sets = {}
    for name, master, box in components:
        match = SPARE_NAME.match(name)
        if not match:
            continue
        entry = sets.setdefault(int(match.group(1)), {"cells": [], "area": 0.0})
        entry["cells"].append((match.group(2), master, box))
        entry["area"] += (box[2] - box[0]) * (box[3] - box[1])
    if not sets:
        lines.append("No spare sets found.")
        return 0 if use is None else (0, {}, {})
    for entry in sets.values():
        boxes = [box for role, master, box in entry["cells"]]
        entry["box"] = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
        entry["centre"] = centre(entry["box"])

    # List each set
    lines.append(f"{'Set':>4}  {'Box x1, y1, x2, y2 (um)':>36}  {'Centre (um)':>18}  {'Cells':>5}  Content")
    if use is not None:
        used, tie_loads = spare_use(sets, use)
    for index in sorted(sets):
        entry = sets[index]
        roles = {role for role, master, box in entry["cells"]}
        missing = [role for role in SET_CELLS if not any(choice in roles for choice in role.split("|"))]
        entry["full"] = not missing
        content = "full set" if not missing else f"part, without {', '.join(missing)}"
        box = ", ".join(f"{value:.2f}" for value in entry["box"])
        lines.append(f"{index:>4}  {box:>36}  {entry['centre'][0]:8.2f}, {entry['centre'][1]:7.2f}  "
                     f"{len(entry['cells']):>5}  {content}")
        for role, master, box in sorted(entry["cells"]):
            mark = ""
            if use is not None and f"spare_{index:02d}_{role}" in used:
                mark = "  used"
            lines.append(f"{'':>6}spare_{index:02d}_{role:<8} {master:<16} at {box[0]:.2f}, {box[1]:.2f}{mark}")
    cell_count = sum(len(entry["cells"]) for entry in sets.values())
    area = sum(entry["area"] for entry in sets.values())
    full = sum(1 for entry in sets.values() if entry["full"])
    lines.append("")
    lines.append(f"Sets: {len(sets)} ({full} full, {len(sets) - full} parts), {cell_count} cells, {area:.1f} um2")

    # Used cells and tie nets, then the reach of the sets that no fix has touched
    if use is not None:
        lines.append(f"Used spare cells: {len(used)}")
        for name, pins in sorted(used.items()):
            lines.append(f"{'':>6}{name:<18} {', '.join(f'{pin} {net}' for pin, net in pins)}")
        lines.append(f"Tie nets with pins outside their set: {len(tie_loads)}")
        for net, pins in sorted(tie_loads.items()):
            lines.append(f"{'':>6}{net:<18} {len(pins)} pins: {', '.join(pins)}")
        touched = {int(SPARE_NAME.match(name).group(1)) for name in used}
        placed = len(sets)
        sets = {index: entry for index, entry in sets.items() if index not in touched}
        lines.append(f"Unused sets: {len(sets)} ({sum(1 for entry in sets.values() if entry['full'])} full), "
                     f"{sum(len(entry['cells']) for entry in sets.values())} cells; the distances below run to these")
        if not sets:
            lines.append("No unused set is left.")
            lines.append("")
            return placed, used, tie_loads

    # Distance from every other standard cell to the nearest set
    cells = [(name, box) for name, master, box in components if counted(name, master, macros)]
    lines.extend(distance_lines("every cell", cells, sets))

    # Top channel: between the table row's upper edge and the partition's lower edge, over the table row
    if level == "lsc_top":
        partition = [box for name, master, box in components if master == PARTITION_MASTER]
        tables = [box for name, master, box in components if master == TABLE_MASTER]
        if len(partition) != 1 or not tables:
            sys.exit(f"spare_report: {path}: no partition or no table row to find the channel")
        channel = (min(b[0] for b in tables), max(b[3] for b in tables), max(b[2] for b in tables), partition[0][1])
        channel_cells = [(name, box) for name, box in cells if inside(box, channel)]
        spares = sum(1 for entry in sets.values() for role, master, box in entry["cells"] if inside(box, channel))
        box = ", ".join(f"{value:.2f}" for value in channel)
        lines.append(f"Channel box {box} um: {len(channel_cells)} cells and {spares} spare cells")
        if channel_cells:
            lines.extend(distance_lines("channel", channel_cells, sets))

        # North strip: between the partition's upper edge and the core's
        north = (partition[0][0], partition[0][3], partition[0][2], max(b[3] for name, b in cells))
        north_cells = [(name, box) for name, box in cells if inside(box, north)]
        spares = sum(1 for entry in sets.values() for role, master, box in entry["cells"] if inside(box, north))
        box = ", ".join(f"{value:.2f}" for value in north)
        lines.append(f"North strip box {box} um: {len(north_cells)} cells and {spares} spare cells")
        if north_cells:
            lines.extend(distance_lines("north strip", north_cells, sets))
    lines.append("")
    return len(sets) if use is None else (len(sets), used, tie_loads)


def named(text):
    """Level-qualified names of a comma list (lsc_top:spare_19_a21oi)."""
    names = {word.strip() for word in (text or "").split(",") if word.strip()}
    for name in names:
        if not re.match(r"lsc_(sw|top):spare_\d+_\w+$", name):
            sys.exit(f"spare_report: '{name}' is not LEVEL:spare_NN_ROLE")
    return names


def main():
    parser = argparse.ArgumentParser(description="Report the spare sets of both levels and each cell's distance to them")
    parser.add_argument("report")
    parser.add_argument("partition_def")
    parser.add_argument("top_def")
    parser.add_argument("--used", action="store_true",
                        help="list the spare cells that a fix has used and measure the reach of the untouched sets")
    parser.add_argument("--expect-used", metavar="LEVEL:CELL,...",
                        help="fail unless exactly these spare cells are used (implies --used)")
    parser.add_argument("--expect-tie-nets", metavar="LEVEL:NET,...",
                        help="fail unless exactly these tie nets have pins outside their set (implies --used)")
    args = parser.parse_args()
    checking = args.expect_used is not None or args.expect_tie_nets is not None
    use = args.used or checking
    macros = lef_macros(os.environ["LEF_FILES"].split())

    lines = ["# Spare cells of both levels, written by scripts/spare_report.py from the final DEF of each level",
             "# Distances run from a cell's centre to the centre of the nearest set's box, straight and along x",
             "# and y, over the standard cells that are no spare, fill, tap, tie or antenna diode; percentiles are",
             "# nearest-rank.",
             ""]
    if use:
        lines[:2] = ["# Spare cells of both levels and their use, written by scripts/spare_report.py --used from the final",
                     "# DEF of each level. A spare cell is used when one of its pins is on a net other than its own set's",
                     "# tie nets. Sets with a used cell are left out of the distances and of the channel and strip counts.",
                     "# Distances run from a cell's centre to the centre of the nearest set's box, straight and along x"]
    counts = []
    used = set()
    tie_nets = set()
    for level, path in (("lsc_sw", args.partition_def), ("lsc_top", args.top_def)):
        print(f"spare_report: reading {level} from {path}")
        if not use:
            counts.append(level_report(level, path, macros, lines))
            continue
        count, level_used, level_ties = level_report(level, path, macros, lines, def_connections(path))
        counts.append(count)
        used |= {f"{level}:{name}" for name in level_used}
        tie_nets |= {f"{level}:{net}" for net in level_ties}

    # Echo the summary lines, and with --used the used cells and tie nets (the lines without a place)
    summary = ("Level", "Sets", "Distance", "Channel", "North", "No spare")
    if use:
        summary += ("Used", "Tie nets", "Unused", "No unused")
    for line in lines:
        if line.startswith(summary) or (use and line.startswith(" " * 6 + "spare_") and " at " not in line):
            print(f"spare_report: {line}")
    if 0 in counts:
        print("spare_report: a level holds no spare set, so no report is written")
        sys.exit(1)

    # Expected use
    failures = []
    for title, found, option in (("used spare cells", used, args.expect_used),
                                 ("tie nets with outside pins", tie_nets, args.expect_tie_nets)):
        if option is None:
            continue
        expected = named(option)
        for name in sorted(expected - found):
            failures.append(f"{name} is expected among the {title} but is not")
        for name in sorted(found - expected):
            failures.append(f"{name} is among the {title} but is not expected")
        print(f"spare_report: {title}: {len(found)} found, {len(expected)} expected")
    if failures:
        for failure in failures:
            print(f"spare_report: FAIL: {failure}")
        print("spare_report: the spare use differs from the expected, so no report is written")
        sys.exit(1)
    open(args.report, "w").write("\n".join(lines))
    print(f"spare_report: written to {args.report}")
    if checking:
        print("spare_report: spare use as expected PASS")


if __name__ == "__main__":
    main()
