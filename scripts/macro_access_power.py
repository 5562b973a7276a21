#!/usr/bin/env python3
"""SRAM power from counted accesses."""

import argparse
import itertools
import json
import re
import sys
from pathlib import Path

KINDS = ("read", "write", "read and write", "disabled, enables low", "disabled, WEN or REN high")
EXPECTED_PORTS = {
    "RM_IHPSG13_1P_1024x32_c2_bm_bist": 3,
    "RM_IHPSG13_1P_512x64_c2_bm_bist": 2,
    "RM_IHPSG13_2P_512x32_c2_bm_bist": 2,
    "RM_IHPSG13_1P_1024x16_c2_bm_bist": 6,
}
SHORT = {
    "RM_IHPSG13_1P_1024x32_c2_bm_bist": "1024x32",
    "RM_IHPSG13_1P_512x64_c2_bm_bist": "512x64",
    "RM_IHPSG13_2P_512x32_c2_bm_bist": "2P 512x32",
    "RM_IHPSG13_1P_1024x16_c2_bm_bist": "1024x16",
}


def fail(message):
    print(f"macro_access_power: FAIL: {message}")
    sys.exit(1)


def kind_of(men, wen, ren):
    if men and wen and ren:
        return "read and write"
    if men and wen:
        return "write"
    if men and ren:
        return "read"
    if wen or ren:
        return "disabled, WEN or REN high"
    return "disabled, enables low"


# Simulation log
def read_log(path):
    ports = {}
    window = block = None
    verdict = None
    for line in Path(path).read_text(errors="replace").splitlines():
        if not line.startswith("ACCESS "):
            if line.strip() and not line.startswith("- "):
                verdict = line.strip()
            continue
        words = line.split()
        if words[1] == "port":
            scope, port = words[2], words[3]
            fields = dict(zip(words[4::2], words[5::2]))
            instance = re.sub(r"\.access_[ab]$", "", scope)
            ports[(instance, port)] = {
                "cell": fields["cell"], "edges": int(fields["edges"]), "unknown": int(fields["unknown"]),
                "bist_clock_edges": int(fields["bist_clock_edges"]), "states": {},
            }
        elif words[1] == "state":
            instance = re.sub(r"\.access_[ab]$", "", words[2])
            fields = dict(zip(words[4::2], words[5::2]))
            key = tuple(int(fields[name]) for name in ("sel", "men", "wen", "ren", "bist_men", "bist_wen", "bist_ren"))
            ports[(instance, words[3])]["states"][key] = int(fields["edges"])
        elif words[1] == "window":
            fields = dict(zip(words[2::2], words[3::2]))
            window = {name: float(value) for name, value in fields.items()}
        elif words[1] == "block":
            fields = dict(zip(words[3::2], words[4::2]))
            block = {name: int(value) for name, value in fields.items()}
        else:
            fail(f"{path}: unparsed line '{line}'")
    if verdict != "BENCH PASS":
        fail(f"{path}: the bench run did not pass (last line '{verdict}')")
    if window is None or block is None:
        fail(f"{path}: no window or block count, the monitor did not finish")
    return ports, window, block


# Body of the group whose opening brace follows a position
def group_body(text, position):
    opening = text.find("{", position)
    depth, cursor = 1, opening + 1
    while depth:
        next_open, next_close = text.find("{", cursor), text.find("}", cursor)
        if next_close == -1:
            return None
        if next_open != -1 and next_open < next_close:
            depth, cursor = depth + 1, next_open + 1
        else:
            depth, cursor = depth - 1, next_close + 1
    return text[opening + 1:cursor - 1]


# Clock-pin energies of one cell from its Liberty
def read_liberty(path, cell):
    text = Path(path).read_text()
    if not re.search(r"\bcell\s*\(\s*\"?%s\"?\s*\)" % cell, text):
        fail(f"{path}: no cell {cell}")
    energies = {}
    for match in re.finditer(r"\bpin\s*\(\s*([AB]_(?:BIST_)?CLK)\s*\)", text):
        pin = match.group(1)
        body = group_body(text, match.end())
        if body is None:
            fail(f"{path}: {cell} {pin}: unbalanced braces")
        table = {}
        for group in re.finditer(r"\binternal_power\s*\(\s*\)", body):
            content = group_body(body, group.end())
            when = re.search(r"when\s*:\s*\"([^\"]+)\"", content)
            powers = {}
            for edge in ("rise_power", "fall_power"):
                found = re.search(edge + r"\s*\(\s*\"?(\w+)\"?\s*\)", content)
                if not found:
                    fail(f"{path}: {cell} {pin}: an internal_power group without {edge}")
                if found.group(1) != "scalar":
                    fail(f"{path}: {cell} {pin}: {edge} is a table ({found.group(1)}), which needs a slew to pick its point")
                values = re.search(r"values\s*\(\s*\"?\s*([-0-9.eE+]+)\s*\"?\s*\)", group_body(content, found.end()))
                if not values:
                    fail(f"{path}: {cell} {pin}: unread {edge} value")
                powers[edge] = float(values.group(1))
            if not when:
                fail(f"{path}: {cell} {pin}: an internal_power group without when")
            table[when.group(1)] = (powers["rise_power"], powers["fall_power"])
        if not table:
            fail(f"{path}: {cell} {pin}: no internal_power group read")
        energies[pin] = states_of(path, cell, pin, table)
    ports = ("A", "B") if "_2P_" in cell else ("A",)
    for port in ports:
        for pin in (f"{port}_CLK", f"{port}_BIST_CLK"):
            if pin not in energies:
                fail(f"{path}: {cell}: no pin {pin}")
    return energies


# Energy of each (MEN, WEN, REN) state of one clock pin, in pJ per rising and falling pair
def states_of(path, cell, pin, table):
    prefix = pin[:-3]
    result = {}
    for men, wen, ren in itertools.product((0, 1), repeat=3):
        values = {f"{prefix}MEN": bool(men), f"{prefix}WEN": bool(wen), f"{prefix}REN": bool(ren)}
        matched = []
        for when, (rise, fall) in table.items():
            expression = when.replace("!", " not ").replace("&", " and ").replace("|", " or ")
            if eval(expression, {"__builtins__": {}}, values):
                matched.append(rise + fall)
        if len(matched) != 1:
            fail(f"{path}: {cell} {pin}: {len(matched)} groups match MEN={men} WEN={wen} REN={ren}")
        result[(men, wen, ren)] = matched[0]
    return result


# Duties of the macros' enables in the sign-off's activity
def read_duties(paths):
    duties = {}
    for path in paths:
        if not Path(path).is_file():
            fail(f"{path} is missing")
        for match in re.finditer(r'^set "::so::activity\((\S+?)\.([AB]_(?:BIST_)?[MWR]EN)\)" \{(\S+) (\S+)\}$',
                                 Path(path).read_text(), re.M):
            duties[(match.group(1), match.group(2))] = float(match.group(4))
    if paths and not duties:
        fail(f"no SRAM enable duty in {', '.join(paths)}")
    return duties


# Macro power of the sign-off, by instance
def read_signoff(paths):
    instances = {}
    for path in paths:
        if not Path(path).is_file():
            fail(f"{path} is missing")
        lines = Path(path).read_text().splitlines()
        if not lines or lines[0].split("\t")[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: not an instance table of the sign-off")
        for line in lines[1:]:
            name, cell, internal, switching, leakage, total = line.split("\t")
            if cell.startswith("RM_IHPSG13_"):
                instances[name] = {"cell": cell, "internal": float(internal), "total": float(total)}
    return instances


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True, help="workload run with the access monitor")
    parser.add_argument("--liberty", nargs="+", required=True, help="typical Liberty of each SRAM cell")
    parser.add_argument("--signoff", nargs="*", default=[], help="instances.tsv of the sign-off's power check")
    parser.add_argument("--signoff-report", nargs="*", default=[], help="report.json of the sign-off, for its window")
    parser.add_argument("--signoff-activity", nargs="*", default=[],
                        help="activity.tcl of the sign-off, whose enable duties must match the counted shares")
    parser.add_argument("--release", required=True)
    parser.add_argument("--rtl", required=True, help="RTL folder that was simulated")
    parser.add_argument("--out", required=True)
    parser.add_argument("--ports", nargs="+", metavar="CELL=COUNT",
                        help="SRAM ports expected of each cell, where a release has other macros than release 1.4")
    args = parser.parse_args()

    # Macros of another release: their port count and short name
    if args.ports:
        EXPECTED_PORTS.clear()
        for item in args.ports:
            match = re.fullmatch(r"(RM_IHPSG13_(1P|2P)_(\d+x\d+)_c2_bm_bist)=(\d+)", item)
            if not match:
                fail(f"--ports {item} is not CELL=COUNT of a kit SRAM")
            EXPECTED_PORTS[match.group(1)] = int(match.group(4))
            SHORT[match.group(1)] = match.group(3) if match.group(2) == "1P" else f"2P {match.group(3)}"

    ports, window, block = read_log(args.log)
    print(f"macro_access_power: {len(ports)} macro ports counted in {args.log}")

    # Check the census of macro ports
    census = {}
    for (instance, port), record in ports.items():
        census[record["cell"]] = census.get(record["cell"], 0) + 1
        if record["bist_clock_edges"] != record["edges"]:
            fail(f"{instance} {port}: the BIST clock has {record['bist_clock_edges']} edges, the port's clock {record['edges']}")
        if sum(record["states"].values()) + record["unknown"] != record["edges"]:
            fail(f"{instance} {port}: the states do not add up to the edges")
    if census != EXPECTED_PORTS:
        fail(f"macro ports counted {census}, expected {EXPECTED_PORTS}")

    # Clock-pin energies
    energies = {}
    for path in args.liberty:
        cell = re.match(r"(RM_IHPSG13_\w+_bm_bist)_", Path(path).name)
        if not cell:
            fail(f"{path}: no SRAM cell name in the file name")
        energies[cell.group(1)] = read_liberty(path, cell.group(1))
        print(f"macro_access_power: read {path}")
    for cell in EXPECTED_PORTS:
        if cell not in energies:
            fail(f"no Liberty given for {cell}")

    # Window
    start = window["from_ns"]
    stop = min(window["to_ns"], window["end_ns"])
    window_ns = stop - start
    if window_ns <= 0:
        fail(f"empty window {start} to {stop} ns")
    pixels = block["video_words"]
    if pixels <= 0:
        fail("no pixels in the window")
    signoff_window = None
    for path in args.signoff_report:
        if not Path(path).is_file():
            fail(f"{path} is missing")
        figures = json.loads(Path(path).read_text())["figures"]
        signoff_window = figures["workload_ns"]
        if abs(signoff_window - window_ns) > 0.01:
            fail(f"window {window_ns:.3f} ns differs from the sign-off's workload_ns {signoff_window:.3f} ns in {path}")
    signoff = read_signoff(args.signoff)

    # Energy of every port
    rows = []
    for (instance, port), record in sorted(ports.items()):
        cell = record["cell"]
        clock = energies[cell][f"{port}_CLK"]
        bist_clock = energies[cell][f"{port}_BIST_CLK"]
        counts = dict.fromkeys(KINDS, 0)
        counts["through BIST"] = 0
        energy = literal = bist_energy = 0.0
        pin_edges = dict.fromkeys(("men", "wen", "ren", "bist_men", "bist_wen", "bist_ren"), 0)
        port_edges = {(1, 0, 1): 0, (1, 1, 0): 0}
        for (selected, men, wen, ren, bist_men, bist_wen, bist_ren), edges in record["states"].items():
            state = (bist_men, bist_wen, bist_ren) if selected else (men, wen, ren)
            state_energy = edges * (bist_clock if selected else clock)[state]
            counts[kind_of(*state)] += edges
            energy += state_energy
            if selected and state[0]:
                counts["through BIST"] += edges
                bist_energy += state_energy
            literal += edges * (clock[(men, wen, ren)] + bist_clock[(bist_men, bist_wen, bist_ren)])
            if (men, wen, ren) in port_edges:
                port_edges[(men, wen, ren)] += edges
            for name, value in zip(pin_edges, (men, wen, ren, bist_men, bist_wen, bist_ren)):
                pin_edges[name] += edges * value

        # The sign-off's booking: each state's energy times the product of its enables' own shares
        known = record["edges"] - record["unknown"]
        shares = {name: value / known for name, value in pin_edges.items()}
        independent = {}
        for prefix, table in (("", clock), ("bist_", bist_clock)):
            independent[prefix] = 0.0
            for state, state_energy in table.items():
                probability = 1.0
                for name, value in zip(("men", "wen", "ren"), state):
                    probability *= shares[prefix + name] if value else 1.0 - shares[prefix + name]
                independent[prefix] += state_energy * probability * known

        short_name = re.sub(r"^.*?\.dut\.", "", instance)
        booked = signoff.get(short_name[len("u_sw."):] if short_name.startswith("u_sw.") else short_name)
        rows.append({
            "instance": short_name, "port": port, "cell": cell, "counts": counts, "unknown": record["unknown"],
            "known": known, "energy": energy, "bist_energy": bist_energy, "literal": literal, "shares": shares,
            "port_reads": port_edges[(1, 0, 1)], "port_writes": port_edges[(1, 1, 0)],
            "independent": independent[""] + independent["bist_"], "independent_bist": independent["bist_"],
            "booked": booked, "worst": max(max(clock.values()), max(bist_clock.values())),
        })
    duties = read_duties(args.signoff_activity)
    largest = 0.0
    for row in rows if duties else []:
        name = row["instance"][len("u_sw."):] if row["instance"].startswith("u_sw.") else row["instance"]
        for enable in ("men", "wen", "ren", "bist_men", "bist_wen", "bist_ren"):
            pin = f"{row['port']}_{enable.upper()}"
            if (name, pin) not in duties:
                fail(f"no duty of {name}.{pin} in the sign-off's activity")
            largest = max(largest, abs(duties[(name, pin)] - row["shares"][enable]))
    if largest > 0.01:
        fail(f"an enable's share of the counted edges differs from the sign-off's duty by {largest:.4f}")
    missing = sorted({row["instance"] for row in rows if row["booked"] is None})
    if args.signoff and missing:
        fail(f"no sign-off figure for {', '.join(missing)}")

    # Sums by instance, both ports of the two-port macro together
    instances = {}
    for row in rows:
        entry = instances.setdefault(row["instance"], {"cell": row["cell"], "energy": 0.0, "literal": 0.0,
                                                       "independent": 0.0, "booked": row["booked"]})
        for key in ("energy", "literal", "independent"):
            entry[key] += row[key]
    totals = {key: sum(row[key] for row in rows) for key in ("energy", "bist_energy", "literal", "independent",
                                                              "independent_bist")}
    totals["unknown"] = sum(row["unknown"] * row["worst"] for row in rows)
    booked_total = sum(entry["booked"]["total"] for entry in instances.values()) * 1e3 if args.signoff else None
    booked_internal = sum(entry["booked"]["internal"] for entry in instances.values()) * 1e3 if args.signoff else None

    # Report
    mw = lambda picojoules: picojoules / window_ns  # pJ / ns = mW
    lines = []
    add = lines.append
    add(f"SRAM access count and power, release {args.release}")
    add("")
    add("Generated by scripts/macro_access_power.py from the workload run of the locked testbench on the RTL in")
    add(f"{args.rtl}, with each SRAM port's clock edges counted by the port's enables at the edge.")
    add("")
    add("Window")
    add("")
    add(f"The window is the sign-off's: the whole workload run, from {start:.3f} ns to the end of the run at "
        f"{stop:.3f} ns")
    add(f"({window_ns:.3f} ns" + (", equal to the sign-off's workload_ns" if signoff_window else "") + "), since the "
        "design's power settings name no from_ns or to_ns.")
    add(f"It holds {block['pclk_edges']} pclk edges and {pixels} pixels (video words taken), with "
        f"{block['coefficient_words']} coefficient words taken and")
    add(f"{block['output_words']} output words sent, blank lines included. It also holds the reset and the load "
        "of the six tables")
    add("through the BIST port.")
    if duties:
        add(f"Each enable's share of the counted edges is within {largest:.4f} of its duty in the sign-off's activity.")
    add("")
    add("Energy per edge")
    add("")
    add("Each energy is the rise_power of the clock pin's internal_power group whose when matches the port's")
    add("MEN, WEN and REN at the edge, in the typical 1p20V 25C Liberty of each cell (fall_power is 0). Every")
    add("one of these groups is scalar, so no slew or load selects a table point, and the script stops on an")
    add("indexed table. An edge with the BIST port selected takes the BIST clock's group, which holds the same")
    add("values, with the BIST enables.")
    add("")
    add(f"{'Cell':<34} {'read':>8} {'write':>8} {'both':>8} {'WEN only':>9} {'REN only':>9} {'idle':>6}   (pJ)")
    for cell in EXPECTED_PORTS:
        table = energies[cell]["A_CLK"]
        add(f"{cell:<34} {table[(1, 0, 1)]:>8.3f} {table[(1, 1, 0)]:>8.3f} {table[(1, 1, 1)]:>8.3f} "
            f"{table[(0, 1, 0)]:>9.3f} {table[(0, 0, 1)]:>9.3f} {table[(0, 0, 0)]:>6.3f}")
    add("")
    add("Clock edges by kind")
    add("")
    add(f"{'Instance':<30} {'Port':<4} {'Cell':<9} {'read':>6} {'write':>6} {'both':>5} {'idle':>6} "
        f"{'WEN/REN':>7} {'BIST':>5} {'X':>2} {'reads':>6} {'writes':>6}")
    add(f"{'':<30} {'':<4} {'':<9} {'':>6} {'':>6} {'':>5} {'':>6} {'only':>7} {'':>5} {'':>2} "
        f"{'/pixel':>6} {'/pixel':>6}")
    for row in rows:
        counts = row["counts"]
        add(f"{row['instance']:<30} {row['port']:<4} {SHORT[row['cell']]:<9} {counts['read']:>6} {counts['write']:>6} "
            f"{counts['read and write']:>5} {counts['disabled, enables low']:>6} "
            f"{counts['disabled, WEN or REN high']:>7} {counts['through BIST']:>5} {row['unknown']:>2} "
            f"{counts['read'] / pixels:>6.3f} {counts['write'] / pixels:>6.3f}")
    add("")
    add("BIST counts the edges with the BIST port selected and its MEN high (the table load), which are also")
    add("in the write column. X counts the edges before reset with an unknown enable, priced at 0; at the")
    add(f"dearest state they would add at most {mw(totals['unknown']):.4f} mW.")
    add("")
    add("Power by instance")
    add("")
    add("count is the edges of each kind times the state's energy, over the window. independent weights the")
    add("same energies as the sign-off does: each state's energy times the product of its enables' own shares")
    add("of the edges, for the port's clock pin and its BIST clock pin, as if the enables were independent.")
    add("The sign-off's internal and total power come from power/instances.tsv of both levels and also hold")
    add("the address, data and mask pins' own energies and the leakage, which the count leaves out.")
    add("")
    add(f"{'Instance':<30} {'Cell':<9} {'count':>7} {'pJ per':>7} {'indep.':>7} {'sign-off':>9} {'sign-off':>9}")
    add(f"{'':<30} {'':<9} {'(mW)':>7} {'pixel':>7} {'(mW)':>7} {'internal':>9} {'total':>9}")
    for name, entry in instances.items():
        booked = entry["booked"]
        add(f"{name:<30} {SHORT[entry['cell']]:<9} {mw(entry['energy']):>7.3f} {entry['energy'] / pixels:>7.2f} "
            f"{mw(entry['independent']):>7.3f} "
            + (f"{booked['internal'] * 1e3:>9.3f} {booked['total'] * 1e3:>9.3f}" if booked else f"{'':>9} {'':>9}"))
    add(f"{'All 12 macros':<30} {'':<9} {mw(totals['energy']):>7.3f} {totals['energy'] / pixels:>7.2f} "
        f"{mw(totals['independent']):>7.3f} "
        + (f"{booked_internal:>9.3f} {booked_total:>9.3f}" if args.signoff else ""))
    add("")
    add(f"{'Cell':<34} {'Count':>5} {'count':>7} {'pJ per':>7} {'indep.':>7} {'sign-off':>9}")
    add(f"{'':<34} {'':>5} {'(mW)':>7} {'pixel':>7} {'(mW)':>7} {'total':>9}")
    for cell in EXPECTED_PORTS:
        members = [entry for entry in instances.values() if entry["cell"] == cell]
        energy = sum(entry["energy"] for entry in members)
        line = (f"{cell:<34} {len(members):>5} {mw(energy):>7.3f} {energy / pixels:>7.2f} "
                f"{mw(sum(entry['independent'] for entry in members)):>7.3f}")
        if args.signoff:
            line += f" {sum(entry['booked']['total'] for entry in members) * 1e3:>9.3f}"
        add(line)
    add("")
    add(f"The table load through the BIST port takes {mw(totals['bist_energy']):.3f} mW of the count. Where the BIST")
    add("enables are high while the BIST port is not selected (the line buffers, coefficient banks and error")
    add("macro during the table load, and each table while the others load), the Liberty taken literally books")
    add(f"the BIST clock's write energy as well: {mw(totals['literal']):.3f} mW in all at every edge, against "
        f"{mw(totals['energy']):.3f} mW counted.")
    add("")
    add("Why the sign-off's figure is lower")
    add("")
    add("Every port enables MEN only together with exactly one of WEN and REN, so the share of read edges")
    add("equals REN's share, and of write edges WEN's. The sign-off takes MEN, WEN and REN as independent and")
    add("books a read with the product of MEN's and REN's shares and WEN's share of low, which is smaller.")
    add("The shares below are of the port's own enables, so the table load, booked on the BIST clock pin, is")
    add("not among them.")
    add("")
    add(f"{'Instance':<30} {'Port':<4} {'MEN':>6} {'WEN':>6} {'REN':>6} {'reads':>6} {'booked':>7} "
        f"{'writes':>6} {'booked':>7}")
    for row in rows:
        shares = row["shares"]
        booked_read = shares["men"] * shares["ren"] * (1 - shares["wen"])
        booked_write = shares["men"] * shares["wen"] * (1 - shares["ren"])
        counts = row["counts"]
        add(f"{row['instance']:<30} {row['port']:<4} {shares['men']:>6.3f} {shares['wen']:>6.3f} {shares['ren']:>6.3f} "
            f"{row['port_reads'] / row['known']:>6.3f} {booked_read:>7.3f} "
            f"{row['port_writes'] / row['known']:>6.3f} {booked_write:>7.3f}")
    add("")
    add(f"Over the 12 macros the independent booking gives {mw(totals['independent']):.3f} mW, of which "
        f"{mw(totals['independent_bist']):.3f} mW on the BIST clock pins,")
    add(f"against {mw(totals['energy']):.3f} mW counted ({mw(totals['energy'] - totals['independent']):.3f} mW less)."
        + (f" The sign-off's macro total of {booked_total:.3f} mW" if args.signoff else ""))
    if args.signoff:
        add(f"adds {booked_total - mw(totals['independent']):.3f} mW to the independent booking, for the data, address "
            "and mask pins and the")
        add("leakage, and for the difference between its time-weighted duties and these shares of edges.")
    else:
        add("No sign-off figures were given.")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")
    summary = f"{mw(totals['energy']):.3f} mW counted ({totals['energy'] / pixels:.1f} pJ per pixel), " \
              f"{mw(totals['independent']):.3f} mW independent"
    if args.signoff:
        summary += f", sign-off {booked_total:.3f} mW"
    print(f"macro_access_power: {summary}; report {args.out}")


if __name__ == "__main__":
    main()
