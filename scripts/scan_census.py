# Scan flop census of the final netlists
import argparse
import re
import sys

SCAN_FLOP = re.compile(r"sg13g2_sdfrbp[a-z]*_\d+$")
TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bodhBODH][\w]+|\d+)|(.)", re.S)
SHOWN = 5
SPARE_CELL = re.compile(r"spare_(\d+)_(\w+)$")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N"}


def unescape(token):
    """Verilog name without the backslash of an escaped identifier."""
    return token[1:] if token.startswith("\\") else token


def statements(path):
    """Token lists of the netlist's statements, each ending before its semicolon."""
    text = open(path).read()
    current = []
    for match in TOKEN.finditer(text):
        escaped, word, number, other = match.groups()
        token = escaped or word or number or other
        if token is None:
            continue
        if token == ";":
            yield current
            current = []
        else:
            current.append(token)


def instances(path):
    """Master, name, pin-to-net map and the nets as written, of every cell instance in netlist order."""
    keywords = {"module", "input", "output", "inout", "wire", "reg", "tri", "assign", "supply0", "supply1", "parameter",
                "localparam"}
    found = []
    for tokens in statements(path):
        if tokens[:1] == ["endmodule"]:
            tokens = tokens[1:]
        if len(tokens) < 3 or tokens[0] in keywords or tokens[2] != "(":
            continue
        pins = {}
        written = {}
        index = 3
        while index < len(tokens):
            if tokens[index] == "." and index + 2 < len(tokens) and tokens[index + 2] == "(":
                pin = tokens[index + 1]
                depth = 0
                net = []
                index += 2
                while index < len(tokens):
                    token = tokens[index]
                    if token == "(":
                        depth += 1
                        if depth == 1:
                            index += 1
                            continue
                    elif token == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    net.append(token)
                    index += 1
                pins[pin] = "".join(unescape(token) for token in net)
                written[pin] = "".join(token + " " if token.startswith("\\") else token for token in net)
            index += 1
        found.append((tokens[0], unescape(tokens[1]), pins, written))
    return found


def stitched_names(path):
    """Flop names of a stitch record (lines of chain, clock and instance)."""
    names = []
    for line in open(path):
        words = line.split()
        if len(words) == 3:
            names.append(re.sub(r"\\(.)", r"\1", words[2]))
        elif words:
            sys.exit(f"scan_census: {path}: line '{line.strip()}' is not chain, clock and instance")
    return names


def census(level, netlist, chains):
    """Sort the scan flops of one level into stitched, unused spares and off the chains."""
    cells = instances(netlist)
    tied_low = {pins.get("L_LO") for master, name, pins, written in cells if master.startswith("sg13g2_tielo")}
    tied_low.discard(None)
    tied_low.discard("")
    flops = {name: pins for master, name, pins, written in cells if SCAN_FLOP.match(master)}
    stitched = stitched_names(chains)
    failures = 0

    # Stitch record against the netlist
    missing = [name for name in stitched if name not in flops]
    repeated = len(stitched) - len(set(stitched))
    if missing:
        failures += 1
        print(f"scan_census: {level}: {len(missing)} stitched flops are not scan flops of the netlist, first {missing[0]}")
    if repeated:
        failures += 1
        print(f"scan_census: {level}: {repeated} flops stand twice in the stitch record")

    # Flops off the chains: unused spares apart
    on_chain = set(stitched)
    spares = []
    off_chain = []
    for name, pins in flops.items():
        if name in on_chain:
            continue
        if name.startswith("spare_") and pins.get("CLK") in tied_low:
            spares.append(name)
        else:
            off_chain.append(name)
    print(f"scan_census: {level}: {len(flops)} scan flops, {len(stitched)} stitched, {len(spares)} unused spares "
          f"with the clock tied low, {len(off_chain)} off the chains")
    for name in sorted(off_chain)[:SHOWN]:
        print(f"scan_census: {level}: off the chains: {name} (CLK on {flops[name].get('CLK') or 'no net'})")
    if off_chain:
        failures += 1
    return len(stitched), len(spares), len(off_chain), failures


def spare_use(level, netlist):
    """Spare gates and flops with a pin on a net other than their own set's tie nets, or an output connected."""
    gates = []
    flops = []
    for master, name, pins, written in instances(netlist):
        match = SPARE_CELL.match(name)
        if not match or match.group(2) in ("tielo", "tiehi"):
            continue
        own = {f"spare_{match.group(1)}_lo", f"spare_{match.group(1)}_hi"}
        foreign = sorted((pin, net) for pin, net in pins.items()
                         if net and (net not in own or pin in OUTPUT_PINS))
        (flops if SCAN_FLOP.match(master) else gates).append((name, foreign))
    for kind, cells in (("gates", gates), ("flops", flops)):
        used = [(name, foreign) for name, foreign in cells if foreign]
        print(f"scan_census: {level}: spare {kind}: {len(cells)}, {len(used)} used, {len(cells) - len(used)} unused")
        for name, foreign in used:
            print(f"scan_census: {level}: used spare: {name} ({', '.join(f'{pin} {net}' for pin, net in foreign)})")
    return {f"{level}:{name}" for name, foreign in gates + flops if foreign}


def spare_clock_probe(netlist, chains, copy):
    """Write a copy of the netlist with one unused spare flop clocked by the nearest stitched flop's clock."""
    cells = instances(netlist)
    tied_low = {pins.get("L_LO") for master, name, pins, written in cells if master.startswith("sg13g2_tielo")}
    on_chain = set(stitched_names(chains))
    flops = [(index, cell) for index, cell in enumerate(cells) if SCAN_FLOP.match(cell[0])]
    spares = [(index, cell) for index, cell in flops
              if cell[1].startswith("spare_") and cell[1] not in on_chain and cell[2].get("CLK") in tied_low]
    chained = [(index, cell) for index, cell in flops if cell[1] in on_chain]
    if not chained:
        sys.exit(f"scan_census: {netlist} holds no stitched flop to take a clock from")
    text = open(netlist).read()

    # A netlist without spares gets a spare-named flop of its own on the first stitched flop's clock
    if not spares:
        neighbour = chained[0][1]
        end = text.rindex("endmodule")
        text = text[:end] + f" sg13g2_sdfrbp_1 spare_probe_flop (.CLK({neighbour[3]['CLK']}));\n" + text[end:]
        open(copy, "w").write(text)
        print(f"scan_census: probe: no unused spare flop in {netlist}, so spare_probe_flop was added on "
              f"{neighbour[2]['CLK']}, the clock of the stitched flop {neighbour[1]}, in {copy}")
        return

    # Move the CLK connection of the first spare by name to the stitched flop nearest to it in the netlist
    spare_index, spare = min(spares, key=lambda item: item[1][1])
    neighbour = min(chained, key=lambda item: abs(item[0] - spare_index))[1]
    start = re.search(r"^\s*" + re.escape(spare[0]) + r"\s+\\?" + re.escape(spare[1]) + r"\s*\(", text, re.M)
    end = text.index(";", start.end())
    statement = text[start.start():end]
    changed, count = re.subn(r"\.CLK\(\s*" + re.escape(spare[3]["CLK"]) + r"\s*\)",
                             lambda match: f".CLK({neighbour[3]['CLK']})", statement)
    if count != 1:
        sys.exit(f"scan_census: the CLK connection of {spare[1]} was not found in {netlist}")
    open(copy, "w").write(text[:start.start()] + changed + text[end:])
    print(f"scan_census: probe: {spare[1]} CLK moved from {spare[2]['CLK']} to {neighbour[2]['CLK']}, the clock of "
          f"the stitched flop {neighbour[1]}, in {copy}")


def main():
    parser = argparse.ArgumentParser(description="Sort scan flops into stitched, unused spares and off the chains")
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "NETLIST", "CHAINS"))
    parser.add_argument("--spare-use", action="store_true",
                        help="also count the spare gates and flops that a metal change has used")
    parser.add_argument("--expect-used", metavar="LEVEL:CELL,...",
                        help="fail unless exactly these spare cells are used (implies --spare-use)")
    parser.add_argument("--spare-clock-probe", metavar="COPY",
                        help="write a copy of the first level's netlist with one spare flop on a real clock, and stop")
    args = parser.parse_args()

    if args.spare_clock_probe:
        name, netlist, chains = args.level[0]
        spare_clock_probe(netlist, chains, args.spare_clock_probe)
        return

    totals = [0, 0, 0, 0]
    used = set()
    for name, netlist, chains in args.level:
        totals = [total + count for total, count in zip(totals, census(name, netlist, chains))]
        if args.spare_use or args.expect_used is not None:
            used |= spare_use(name, netlist)
    stitched, spares, off_chain, failures = totals
    print(f"scan_census: all levels: {stitched} stitched, {spares} unused spares, {off_chain} off the chains")

    # Spare cells used against the expected list
    if args.expect_used is not None:
        expected = {word.strip() for word in args.expect_used.split(",") if word.strip()}
        for name in sorted(expected - used):
            print(f"scan_census: {name} is expected to be used but is not")
        for name in sorted(used - expected):
            print(f"scan_census: {name} is used but not expected")
        print(f"scan_census: all levels: {len(used)} spare cells used, {len(expected)} expected")
        if used != expected:
            failures += 1
    if failures:
        print("scan_census: FAIL")
        sys.exit(1)
    print("scan_census: PASS")


if __name__ == "__main__":
    main()
