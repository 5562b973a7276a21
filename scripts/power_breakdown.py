# Workload power breakdown of the partition and the top
import argparse
import json
import os
import re
import statistics
import sys
from collections import defaultdict

TOLERANCE_MW = 0.001
CLOCK_SLEW_NS = 0.1
IDLE_FLOPS_NEEDED = 5
REGISTER_GROUPS = 25

CLASSES = ["flip-flop", "clock gate", "clock buffer/inverter", "other buffer/inverter", "delay cell", "logic", "macro",
           "fill, tap, tie, antenna"]

# Cells of a level without a unit prefix, by name where the class alone can't tell
NAMED_CLASSES = [
    (re.compile(r"spare_"), "spare cells"),
    (re.compile(r"hold\d+$"), "hold buffers"),
    (re.compile(r"(input|output)\d+$"), "port buffers"),
    (re.compile(r"scan_"), "scan buffers"),
    (re.compile(r"(rebuffer|fanout|load_slew|max_cap|max_length|split|wire|gate_resize)\d*"), "repair buffers"),
]


def fail(message):
    print(f"power_breakdown: FAIL: {message}")
    sys.exit(1)


def need(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    return path


# Liberty

def liberty_groups(text):
    """Nested Liberty groups as (kind, name, attributes, children)."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    token = re.compile(r'\s*(?:(\w+)\s*\(([^()]*)\)\s*\{|(\w+)\s*:\s*("[^"]*"|[^;\n]*?)\s*;|(\w+)\s*\(([^()]*)\)\s*;|(\}))')
    root = ("library", "", {}, [])
    stack = [root]
    position = 0
    while True:
        match = token.match(text, position)
        if not match:
            break
        position = match.end()
        if match.group(1):
            group = (match.group(1), match.group(2).strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif match.group(3):
            stack[-1][2][match.group(3)] = match.group(4).strip().strip('"')
        elif match.group(5):
            stack[-1][2][match.group(5)] = match.group(6).strip()
        elif match.group(7):
            stack.pop()
            if not stack:
                break
    if len(stack) != 1 and position < len(text.rstrip()):
        fail("Liberty file could not be read to its end")
    return root[3][0] if root[3] else root


def table_value(group, slew):
    """A one-dimensional power table at the given input slew, interpolated."""
    values = [float(value) for value in re.findall(r"[-\d.eE+]+", group[2].get("values", ""))]
    if len(values) == 1:
        return values[0]
    index = [float(value) for value in re.findall(r"[-\d.eE+]+", group[2].get("index_1", ""))]
    if len(index) != len(values):
        return values[0]
    for i in range(len(index) - 1):
        if slew <= index[i + 1] or i == len(index) - 2:
            share = (slew - index[i]) / (index[i + 1] - index[i])
            return values[i] + share * (values[i + 1] - values[i])
    return values[0]


def read_cells(path):
    """Class facts of every cell of a Liberty file."""
    library = liberty_groups(open(need(path)).read())
    cells = {}
    for cell in library[3]:
        if cell[0] != "cell":
            continue
        pins = {}
        clock_energy = []
        for pin in cell[3]:
            if pin[0] == "pin":
                pins[pin[1]] = (pin[2].get("direction", ""), pin[2].get("function", ""))
                if pin[2].get("clock") == "true":
                    for power in pin[3]:
                        if power[0] == "internal_power":
                            rise = [table_value(t, CLOCK_SLEW_NS) for t in power[3] if t[0] == "rise_power"]
                            fall = [table_value(t, CLOCK_SLEW_NS) for t in power[3] if t[0] == "fall_power"]
                            clock_energy.append(sum(rise) + sum(fall))
            elif pin[0] == "bus":
                for member in pin[3]:
                    if member[0] == "pin":
                        pins[member[1]] = (pin[2].get("direction", ""), "")
        kinds = {child[0] for child in cell[3]}
        cells[cell[1]] = {
            "pins": pins,
            "sequential": bool(kinds & {"ff", "latch", "ff_bank", "latch_bank"}),
            "clock_gate": "clock_gating_integrated_cell" in cell[2],
            "clock_energy_pj": statistics.mean(clock_energy) if clock_energy else None,
        }
    return cells


def cell_class(cell, cells, group):
    """The class of a leaf cell, from its Liberty view and the sign-off's clock group."""
    facts = cells.get(cell)
    if facts is None:
        return "macro"
    outputs = [function for direction, function in facts["pins"].values() if direction == "output"]
    inputs = [name for name, (direction, _) in facts["pins"].items() if direction == "input"]
    if facts["clock_gate"]:
        return "clock gate"
    if facts["sequential"]:
        return "flip-flop"
    if not outputs or all(function in ("0", "1") for function in outputs) or re.search(r"fill|decap|tap|antenna", cell):
        return "fill, tap, tie, antenna"
    if len(outputs) == 1 and len(inputs) == 1:
        plain = outputs[0].replace(" ", "").strip("()")
        if plain in (inputs[0], f"!{inputs[0]}", f"{inputs[0]}'"):
            if "dly" in cell:
                return "delay cell"
            return "clock buffer/inverter" if group == "clock" else "other buffer/inverter"
    return "logic"


# Level folders

def read_level(folder, name):
    """Figures, instances, groups, activity and netlist of one level's power folder."""
    print(f"power_breakdown: reading {name} from {folder}")
    level = {"name": name, "folder": folder}
    report = json.load(open(need(os.path.join(folder, "report.json"))))
    figures = report.get("figures", {})
    for key in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                "sequential_power_mw", "combinational_power_mw", "macro_power_mw"):
        if key not in figures:
            fail(f"{folder}/report.json has no figure {key}")
    level["figures"] = figures
    level["top"] = report.get("top", name)

    rows = {}
    with open(need(os.path.join(folder, "power", "instances.tsv"))) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{folder}/power/instances.tsv has an unknown header")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 6:
                fail(f"{folder}/power/instances.tsv line {number} can't be read")
            rows[fields[0]] = [fields[1]] + [float(value) * 1e3 for value in fields[2:6]]
    level["rows"] = rows

    groups = {}
    for line in open(need(os.path.join(folder, "power", "clocks.log"))):
        match = re.match(r"GROUP (\w+) (\S+)$", line.strip())
        if match:
            groups[match.group(2)] = match.group(1)
    level["groups"] = groups

    activity = {}
    pins_file = os.path.join(folder, "activity", "pins.tsv")
    if os.path.isfile(pins_file):
        for line in open(pins_file):
            fields = line.rstrip("\n").split("\t")
            if len(fields) == 3 and fields[0] != "pin":
                activity[fields[0]] = (float(fields[1]), float(fields[2]))
    else:
        pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
        for line in open(need(os.path.join(folder, "activity", "activity.tcl"))):
            match = pattern.match(line)
            if match:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"{folder} holds no pin activity")
    level["activity"] = activity

    libs_file = os.path.join(folder, "power", "libs.txt")
    if os.path.isfile(libs_file):
        libs = open(libs_file).read().split()
    else:
        match = re.search(r"set ::so::libs \[list (.*)\]", open(need(os.path.join(folder, "power", "power.tcl"))).read())
        libs = re.findall(r'"([^"]+)"', match.group(1)) if match else []
    if not libs:
        fail(f"{folder} names no Liberty files")
    level["cell_lib"] = libs[0]
    level["netlist"] = need(os.path.join(folder, "layout", "final.v"))
    return level


def read_netlist(path, cells):
    """Instances with their input and output nets, and the output ports, of a flat netlist."""
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    token = re.compile(r"\\\S+\s*(?:\[\d+\])?|[A-Za-z_][\w$]*(?:\s*\[\d+(?::\d+)?\])?|\d+'[bhdBHD][0-9a-fA-FxXzZ_]+|\S")
    instances = {}
    outputs = set()
    for statement in text.split(";"):
        declaration = re.match(r"\s*output\s+(?:wire\s+)?(?:\[(\d+):(\d+)\])?(.*)", statement, re.S)
        if declaration:
            for port in re.split(r"\s*,\s*", declaration.group(3).strip()):
                port = port.strip().lstrip("\\")
                if declaration.group(1) is None:
                    outputs.add(port)
                    continue
                high, low = int(declaration.group(1)), int(declaration.group(2))
                outputs.update(f"{port}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
            continue
        words = token.findall(statement)
        if not words:
            continue
        if words[0] in ("module", "endmodule", "input", "inout", "wire", "assign", "reg", "supply0", "supply1") \
                or len(words) < 3 or words[2] != "(":
            continue
        cell, name = words[0], words[1].strip().lstrip("\\")
        connections = {}
        index = 3
        while index < len(words):
            if words[index] == "." and index + 2 < len(words) and words[index + 2] == "(":
                pin = words[index + 1]
                depth, nets, index = 1, [], index + 3
                while index < len(words) and depth:
                    if words[index] == "(":
                        depth += 1
                    elif words[index] == ")":
                        depth -= 1
                    elif words[index] not in ("{", "}", ","):
                        nets.append(words[index].strip().lstrip("\\").replace(" ", ""))
                    index += 1
                connections[pin] = nets
            else:
                index += 1
        facts = cells.get(cell)
        driven, read = [], []
        for pin, nets in connections.items():
            direction = facts["pins"].get(pin, ("input", ""))[0] if facts else ("output" if pin.endswith("DOUT") else "input")
            (driven if direction == "output" else read).extend(net for net in nets if "'" not in net)
        instances[name] = (cell, driven, read)
    return instances, outputs


# Breakdown

def unit_of(name):
    match = re.match(r"(u_\w+?)\.", name)
    return match.group(1) if match else None


def register_group(name):
    base = re.sub(r"\$_.*$", "", name)
    return re.sub(r"\[\d+\]", "", base)


def classify(level, cells):
    """Class, plain unit and power of every instance, with a partition's own figure at the top."""
    entries = {}
    partition_name = level.get("partition_cell")
    for name, (cell, internal, switching, leakage, total) in level["rows"].items():
        group = level["groups"].get(name, "combinational")
        kind = cell_class(cell, cells, group)
        if kind == "macro":
            group = "macro"
        if cell == partition_name:
            total += level["partition_mw"]
        unit = unit_of(name)
        if cell == partition_name:
            unit = f"{name} (partition)"
        elif unit is None:
            if kind == "fill, tap, tie, antenna":
                unit = "fill, tap, tie, antenna"
            elif kind == "flip-flop":
                unit = f"{level['top']} registers"
            elif kind in ("clock buffer/inverter", "clock gate") or group == "clock":
                unit = "clock tree"
            else:
                unit = next((label for pattern, label in NAMED_CLASSES if pattern.match(name)), None)
                if unit is None:
                    unit = "logic without unit" if kind == "logic" else "other buffers"
        entries[name] = {"cell": cell, "class": kind, "group": group, "unit": unit, "internal": internal,
                         "switching": switching, "leakage": leakage, "total": total}
    return entries


def attribute(level, entries, cells):
    """Power of cells without a unit, shared over the units of the endpoints in their fan-out."""
    instances, outputs = read_netlist(level["netlist"], cells)
    missing = [name for name in entries if name not in instances and entries[name]["class"] != "fill, tap, tie, antenna"]
    if missing:
        fail(f"{len(missing)} instances of the power table are not in {level['netlist']}, such as {missing[0]}")
    readers = defaultdict(list)
    for name, (_, _, read) in instances.items():
        for net in read:
            readers[net].append(name)

    labels, bits = [], {}
    endpoint_label = {}
    for name in instances:
        entry = entries.get(name)
        if entry is None:
            continue
        unit = unit_of(name)
        if entry["cell"] == level.get("partition_cell"):
            endpoint_label[name] = entry["unit"]
        elif unit:
            endpoint_label[name] = unit
        elif entry["class"] in ("flip-flop", "macro"):
            endpoint_label[name] = entry["unit"]
    for index, name in enumerate(sorted(endpoint_label)):
        bits[name] = index
    port_bit = len(bits)
    label_masks = defaultdict(int)
    for name, index in bits.items():
        label_masks[endpoint_label[name]] |= 1 << index
    label_masks["output ports"] |= 1 << port_bit

    reach = {}
    for start in instances:
        if start in bits or start in reach:
            continue
        stack = [(start, False)]
        while stack:
            name, expanded = stack.pop()
            if name in reach:
                continue
            following = [reader for net in instances[name][1] for reader in readers.get(net, ())]
            if not expanded:
                stack.append((name, True))
                stack.extend((reader, False) for reader in following if reader not in bits and reader not in reach)
                continue
            mask = 0
            for net in instances[name][1]:
                if net in outputs:
                    mask |= 1 << port_bit
            for reader in following:
                mask |= (1 << bits[reader]) if reader in bits else reach.get(reader, 0)
            reach[name] = mask

    shares = defaultdict(float)
    for name, entry in entries.items():
        if name in bits or entry["unit"] == f"{level['top']} registers" or name not in instances:
            shares[entry["unit"]] += entry["total"]
            continue
        if unit_of(name):
            shares[unit_of(name)] += entry["total"]
            continue
        mask = reach.get(name, 0)
        counts = {label: (mask & label_mask).bit_count() for label, label_mask in label_masks.items()}
        counted = sum(counts.values())
        if not counted:
            shares["reaches no endpoint"] += entry["total"]
            continue
        for label, count in counts.items():
            if count:
                shares[label] += entry["total"] * count / counted
    return shares


def flop_clock_share(level, entries, cells):
    """Clock pin share of each flop's power, from flops whose data never moves or from Liberty."""
    activity = level["activity"]
    idle = defaultdict(list)
    for name, entry in entries.items():
        if entry["class"] != "flip-flop":
            continue
        clock = activity.get(f"{name}.CLK", (0, 0))[0]
        still = all(activity.get(f"{name}.{pin}", (0, 0))[0] == 0 for pin in ("Q", "Q_N", "D", "SCD", "SCE"))
        if clock > 0 and still:
            idle[entry["cell"]].append(entry["internal"] / clock)
    energy = {}
    for cell in {entry["cell"] for entry in entries.values() if entry["class"] == "flip-flop"}:
        liberty = cells[cell]["clock_energy_pj"]
        measured = statistics.median(idle[cell]) * 1e9 if len(idle[cell]) >= IDLE_FLOPS_NEEDED else None
        energy[cell] = {"liberty_pj": liberty, "idle_pj": measured, "idle_count": len(idle[cell]),
                        "used_pj": measured if measured is not None else liberty}
    clock_mw = {}
    for name, entry in entries.items():
        if entry["class"] == "flip-flop":
            used = energy[entry["cell"]]["used_pj"] or 0.0
            clock_mw[name] = min(entry["internal"], used * 1e-9 * activity.get(f"{name}.CLK", (0, 0))[0])
    return energy, clock_mw


# Report

def table(lines, title, header, rows, widths):
    lines.append("")
    lines.append(title)
    lines.append("  ".join(f"{text:>{width}}" if index else f"{text:<{width}}" for index, (text, width) in enumerate(zip(header, widths))))
    for row in rows:
        cells = []
        for index, (value, width) in enumerate(zip(row, widths)):
            if isinstance(value, float):
                text = f"{value:.3f}"
            else:
                text = str(value)
            cells.append(f"{text:>{width}}" if index else f"{text:<{width}}")
        lines.append("  ".join(cells))


def reconcile(checks, what, found, stated):
    difference = found - stated
    checks.append((what, found, stated, difference, abs(difference) <= TOLERANCE_MW))


def sums(entries, key):
    totals = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for entry in entries.values():
        row = totals[entry[key]]
        row[0] += 1
        for index, part in enumerate(("internal", "switching", "leakage", "total"), 1):
            row[index] += entry[part]
    return totals


def main():
    parser = argparse.ArgumentParser(description="Workload power breakdown of a partition and its top")
    parser.add_argument("--partition", required=True, help="power folder of the partition (report.json, power/, activity/, layout/)")
    parser.add_argument("--top", required=True, help="power folder of the top")
    parser.add_argument("--release", default="", help="name of the release in the title")
    parser.add_argument("--source", default="", help="what the folders come from, for the title")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    partition = read_level(args.partition, "partition")
    top = read_level(args.top, "top")
    partition["partition_mw"] = 0.0
    top["partition_cell"] = partition["top"]
    top["partition_mw"] = partition["figures"]["power_mw"]
    partition_instances = [name for name, row in top["rows"].items() if row[0] == partition["top"]]
    if len(partition_instances) != 1:
        fail(f"the top holds {len(partition_instances)} instances of {partition['top']}, not one")

    lines = []
    checks = []
    title = f"Workload power breakdown{', release ' + args.release if args.release else ''}"
    lines += [title, "=" * len(title), ""]
    if args.source:
        lines.append(f"Source: {args.source}.")
    lines.append(f"Partition folder: {args.partition}")
    lines.append(f"Top folder: {args.top}")
    lines.append("Generated by scripts/power_breakdown.py. Figures in mW at the typical corner over the workload run.")

    # Group figures
    pf, tf = partition["figures"], top["figures"]
    own = {
        "clock": tf["clock_power_mw"], "sequential": tf["sequential_power_mw"], "combinational": tf["combinational_power_mw"],
        "macro": tf["macro_power_mw"] - pf["power_mw"], "internal": tf["internal_power_mw"],
        "switching": tf["switching_power_mw"], "leakage": tf["leakage_power_mw"],
        "total": tf["power_mw"] - pf["power_mw"],
    }
    sw = {"clock": pf["clock_power_mw"], "sequential": pf["sequential_power_mw"], "combinational": pf["combinational_power_mw"],
          "macro": pf["macro_power_mw"], "internal": pf["internal_power_mw"], "switching": pf["switching_power_mw"],
          "leakage": pf["leakage_power_mw"], "total": pf["power_mw"]}
    names = [("clock", "clock"), ("register (sequential)", "sequential"), ("combinational", "combinational"),
             ("macro", "macro"), ("internal", "internal"), ("switching", "switching"), ("leakage", "leakage"), ("total", "total")]
    table(lines, "1. Group figures of the sign-off's report (the top's own is the top less its partition instance)",
          ["group", "partition", "top's own", "block", "share %"],
          [[label, sw[key], own[key], sw[key] + own[key], 100 * (sw[key] + own[key]) / (sw["total"] + own["total"])]
           for label, key in names], [22, 10, 10, 10, 8])
    reconcile(checks, "partition: clock + register + combinational + macro against power_mw",
              sw["clock"] + sw["sequential"] + sw["combinational"] + sw["macro"], sw["total"])
    reconcile(checks, "partition: internal + switching + leakage against power_mw", sw["internal"] + sw["switching"] + sw["leakage"], sw["total"])
    reconcile(checks, "top's own: clock + register + combinational + macro against power_mw less the partition",
              own["clock"] + own["sequential"] + own["combinational"] + own["macro"], own["total"])
    reconcile(checks, "top's own: internal + switching + leakage against power_mw less the partition",
              own["internal"] + own["switching"] + own["leakage"], own["total"])

    for level, label in ((partition, "partition"), (top, "top")):
        cells = read_cells(level["cell_lib"])
        entries = classify(level, cells)
        level["entries"] = entries
        figures = level["figures"]
        pure = {name: entry for name, entry in entries.items() if entry["cell"] != level.get("partition_cell")}

        # Reconciliation of the per-instance table
        for part in ("internal", "switching", "leakage"):
            reconcile(checks, f"{label}: instance table {part} against report", sum(e[part] for e in entries.values()),
                      figures[f"{part}_power_mw"])
        reconcile(checks, f"{label}: instance table total against power_mw", sum(e["total"] for e in entries.values()), figures["power_mw"])
        group_sums = sums(entries, "group")
        for group in ("clock", "sequential", "combinational", "macro"):
            reconcile(checks, f"{label}: instances of group {group} against report", group_sums[group][4] if group in group_sums else 0.0,
                      figures[f"{group}_power_mw"])

        # By unit, plain and attributed
        by_unit = sums(entries, "unit")
        shares = attribute(level, entries, cells)
        level_total = sum(e["total"] for e in entries.values())
        rows = []
        for unit, (count, internal, switching, leakage, total) in sorted(by_unit.items(), key=lambda item: -item[1][4]):
            rows.append([unit, count, internal, switching, leakage, total, 100 * total / level_total, shares.get(unit, 0.0)])
        for unit in sorted(set(shares) - set(by_unit)):
            rows.append([unit, 0, 0.0, 0.0, 0.0, 0.0, 0.0, shares[unit]])
        rows.append(["total", sum(r[1] for r in rows), sum(r[2] for r in rows), sum(r[3] for r in rows), sum(r[4] for r in rows),
                     sum(r[5] for r in rows), 100.0, sum(shares.values())])
        table(lines, f"2a. By unit, {label} ({level['top']}); 'attributed' shares each cell without a unit over the units of the "
                     "registers, macros and ports that its fan-out reaches",
              ["unit", "cells", "internal", "switching", "leakage", "total", "share %", "attributed"], rows,
              [34, 6, 9, 9, 9, 9, 8, 10])
        reconcile(checks, f"{label}: units against power_mw", rows[-1][5], figures["power_mw"])
        reconcile(checks, f"{label}: attributed units against power_mw", rows[-1][7], figures["power_mw"])

        # By macro instance, with the enables' duty
        cycles = level["activity"].get("pclk", (0, 0))[0] / 2 * figures.get("workload_ns", 0) * 1e-9
        rows = []
        for name, entry in sorted(entries.items(), key=lambda item: -item[1]["total"]):
            if entry["class"] != "macro":
                continue
            duty = []
            for port in ("A", "B"):
                enable = level["activity"].get(f"{name}.{port}_MEN")
                if enable is None:
                    continue
                read = level["activity"].get(f"{name}.{port}_REN", (0, 0))[1]
                write = level["activity"].get(f"{name}.{port}_WEN", (0, 0))[1]
                duty.append(f"{port}: MEN {100 * enable[1]:.1f} REN {100 * read:.1f} WEN {100 * write:.1f}")
            note = "own sign-off figure" if entry["cell"] == level.get("partition_cell") else "; ".join(duty)
            rows.append([name, entry["cell"].replace("RM_IHPSG13_", ""), entry["internal"], entry["switching"], entry["total"], note])
        rows.append(["total", "", sum(r[2] for r in rows), sum(r[3] for r in rows), sum(r[4] for r in rows), ""])
        table(lines, f"2b. By macro instance, {label}; enables as % of the run's time high ({cycles:.0f} pclk cycles)",
              ["instance", "macro", "internal", "switching", "total", "enables high, %"], rows, [34, 26, 9, 9, 9, 10])
        reconcile(checks, f"{label}: macro instances against the macro group", rows[-1][4], figures["macro_power_mw"])

        # By class
        energy, clock_mw = flop_clock_share(level, entries, cells)
        by_class = sums(entries, "class")
        rows = [[kind, *by_class[kind][:5], 100 * by_class[kind][4] / level_total] for kind in CLASSES if kind in by_class]
        rows.append(["total", sum(r[1] for r in rows), sum(r[2] for r in rows), sum(r[3] for r in rows), sum(r[4] for r in rows),
                     sum(r[5] for r in rows), 100.0])
        table(lines, f"2c. By cell class, {label}", ["class", "cells", "internal", "switching", "leakage", "total", "share %"], rows,
              [24, 6, 9, 9, 9, 9, 8])
        reconcile(checks, f"{label}: classes against power_mw", rows[-1][5], figures["power_mw"])

        flops = {name: entry for name, entry in entries.items() if entry["class"] == "flip-flop"}
        flop_total = sum(entry["total"] for entry in flops.values())
        clocked = sum(clock_mw.values())
        still = [name for name in flops if level["activity"].get(f"{name}.CLK", (0, 0))[0] > 0
                 and level["activity"].get(f"{name}.Q", (0, 0))[0] == 0]
        lines.append("")
        lines.append(f"2d. Clock pin share of the flip-flops, {label}")
        for cell, facts in sorted(energy.items()):
            idle = f"{facts['idle_pj']:.5f} pJ from {facts['idle_count']} flops whose data pins never toggle" \
                if facts["idle_pj"] is not None else f"too few flops whose data pins never toggle ({facts['idle_count']})"
            liberty = f"{facts['liberty_pj']:.5f} pJ" if facts["liberty_pj"] is not None else "none"
            lines.append(f"  {cell}: energy per CLK toggle, Liberty at {CLOCK_SLEW_NS} ns {liberty}, measured {idle}")
        lines.append(f"  flip-flops {len(flops)}, {flop_total:.3f} mW, of which the CLK pins {clocked:.3f} mW "
                     f"({100 * clocked / flop_total if flop_total else 0:.1f} %) and data {flop_total - clocked:.3f} mW")
        liberty_rule = sum((cells[flops[name]["cell"]]["clock_energy_pj"] or 0.0) * 1e-9 *
                           level["activity"].get(f"{name}.CLK", (0, 0))[0] for name in flops)
        lines.append(f"  CLK pins at Liberty's rise plus fall energy per toggle, as the sign-off's timer books them: "
                     f"{liberty_rule:.3f} mW, which puts the level at {level_total - clocked + liberty_rule:.3f} mW")
        lines.append(f"  clocked flops whose Q never toggles in the run: {len(still)}, "
                     f"{sum(flops[name]['total'] for name in still):.3f} mW")

        # Register groups
        groups = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
        for name, entry in flops.items():
            row = groups[register_group(name)]
            row[0] += 1
            row[1] += entry["total"]
            row[2] += clock_mw[name]
            row[3] += level["activity"].get(f"{name}.CLK", (0, 0))[0]
            row[4] += level["activity"].get(f"{name}.Q", (0, 0))[0]
        rows = [[group, count, total, clock, clock_rate / count / 1e6, q_rate / count / 1e6]
                for group, (count, total, clock, clock_rate, q_rate) in sorted(groups.items(), key=lambda item: -item[1][1])]
        shown = rows[:REGISTER_GROUPS]
        shown.append([f"{len(rows) - len(shown)} other groups", sum(r[1] for r in rows[len(shown):]), sum(r[2] for r in rows[len(shown):]),
                      sum(r[3] for r in rows[len(shown):]), "", ""])
        shown.append(["total", sum(r[1] for r in rows), sum(r[2] for r in rows), sum(r[3] for r in rows), "", ""])
        table(lines, f"3. Largest register groups, {label}; toggle rates are means over the bits, in millions per second "
                     f"(pclk's is {level['activity'].get('pclk', (0, 0))[0] / 1e6:.1f})",
              ["register group", "flops", "mW", "CLK mW", "CLK M/s", "Q M/s"], shown, [44, 6, 9, 9, 9, 9])
        reconcile(checks, f"{label}: register groups against the flip-flop class", shown[-1][2], flop_total)

    lines.append("")
    lines.append("How each class is recognised")
    lines.append("  macro: a cell that the standard-cell Liberty does not hold (SRAMs, and the partition at the top).")
    lines.append("  clock gate: a Liberty cell with clock_gating_integrated_cell.")
    lines.append("  flip-flop: a Liberty cell with an ff or latch group.")
    lines.append("  fill, tap, tie, antenna: no output pin, only constant outputs, or fill, decap, tap or antenna in the name.")
    lines.append("  clock buffer/inverter: one input, one output that is the input or its inverse, and an output that carries a")
    lines.append("  clock in the sign-off's clock group; other buffer/inverter otherwise; delay cell if 'dly' is in the name.")
    lines.append("  logic: every other cell.")
    lines.append("  Units are the u_ prefix of the flattened name. Cells without one go to the level's registers, the clock tree,")
    lines.append("  the repair, port, scan and hold buffers (by the flow's names), spare cells, fill, or logic without unit.")
    lines.append(f"  The CLK share of a flop is its CLK toggle rate times an energy per toggle: the median of flops of its cell")
    lines.append(f"  whose D, SCD, SCE and Q never toggle (at least {IDLE_FLOPS_NEEDED}), or else Liberty's CLK internal power.")

    lines.append("")
    lines.append(f"Reconciliation (mW, tolerance {TOLERANCE_MW})")
    failed = 0
    for what, found, stated, difference, ok in checks:
        lines.append(f"  {'ok  ' if ok else 'FAIL'} {what}: {found:.4f} against {stated:.4f}, difference {difference:+.6f}")
        failed += not ok
    verdict = "PASS" if not failed else f"FAIL ({failed} of {len(checks)} sums do not reconcile)"
    lines.append(f"power_breakdown: {verdict}")

    with open(args.output, "w") as out:
        out.write("\n".join(lines) + "\n")
    for what, found, stated, difference, ok in checks:
        if not ok:
            print(f"power_breakdown: {what}: {found:.4f} against {stated:.4f} mW, difference {difference:+.6f}")
    print(f"power_breakdown: wrote {args.output}")
    print(f"power_breakdown: {verdict}")
    sys.exit(0 if not failed else 1)


if __name__ == "__main__":
    main()
