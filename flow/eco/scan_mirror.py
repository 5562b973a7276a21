#!/usr/bin/env python3
# Scan structure of a routed level on a new netlist
#
# Usage: scan_mirror.py SYNTH_NETLIST ROUTED_NETLIST SCAN_CHAINS OUT_NETLIST
#
# Gives each register of the new synthesized netlist that is a scan flop in the routed layout the same
# scan cell, its chain neighbour on the scan input and scan_en on the enable, and drives the level's own
# scan outputs from the last flop of each chain, and renames the gates. The new netlist then differs from the routed layout only
# where the RTL changed, so the layout keeps its chains when it takes on the new netlist.

import re
import sys


def read_blocks(text):
    # Return (header, list of (cell, name, body) instance blocks, footer)
    pattern = re.compile(r"^  (\S+) (\S+(?: )?) \(\n(.*?)\n  \);\n", re.M | re.S)
    blocks = []
    last = 0
    pieces = []
    for match in pattern.finditer(text):
        pieces.append(text[last:match.start()])
        blocks.append([match.group(1), match.group(2), match.group(3)])
        pieces.append(None)
        last = match.end()
    pieces.append(text[last:])
    return pieces, blocks


def routed_masters(path):
    # Master of every scan flop in the routed netlist, by instance name
    masters = {}
    pattern = re.compile(r"^ (sg13g2_sdf\S+) (\S+) ", re.M)
    with open(path) as handle:
        for match in pattern.finditer(handle.read()):
            masters[bare(match.group(2))] = match.group(1)
    return masters


def read_chains(path):
    # Chains in shift order: {chain: [flop names]}
    chains = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 3:
                raise SystemExit("scan_mirror: unreadable line in %s: %s" % (path, line.strip()))
            chains.setdefault(int(fields[0]), []).append(fields[2])
    return chains


def bare(name):
    # Instance name without Verilog's escape, as both netlists and scan_chains.txt may write it
    return name.strip().lstrip("\\").replace("\\[", "[").replace("\\]", "]")


def main():
    synth_path, routed_path, chains_path, out_path = sys.argv[1:5]
    with open(synth_path) as handle:
        pieces, blocks = read_blocks(handle.read())
    masters = routed_masters(routed_path)
    chains = read_chains(chains_path)

    # Index the new netlist's flops by Verilog name, as the routed netlist writes it
    flops = {}
    for block in blocks:
        cell, name, body = block
        if cell.startswith("sg13g2_dfrbpq"):
            flops[bare(name)] = block

    def q_net(block):
        match = re.search(r"\.Q\((.*?)\),?\n", block[2] + "\n")
        if not match:
            raise SystemExit("scan_mirror: no Q on %s" % block[1])
        return match.group(1)

    # Swap each chained flop to its routed scan cell and link it to the one before
    swapped = 0
    last_q = {}
    for chain, names in sorted(chains.items()):
        previous = "scan_in[%d]" % chain
        for name in names:
            key = bare(name)
            block = flops.get(key)
            if block is None:
                raise SystemExit("scan_mirror: chain %d flop %s is not in the new netlist" % (chain, key))
            master = masters.get(key)
            if master is None:
                raise SystemExit("scan_mirror: chain %d flop %s is not a scan flop in the layout" % (chain, key))
            block[0] = master
            block[2] = block[2] + ",\n    .SCD(%s),\n    .SCE(scan_en)" % previous
            previous = q_net(block)
            swapped += 1
        last_q[chain] = previous

    # Drive each chain's scan output from its last flop
    driven = 0
    for block in blocks:
        match = re.search(r"\.X\(scan_out\[(\d+)\]\)", block[2])
        if match and int(match.group(1)) in last_q:
            block[2] = re.sub(r"\.A\(.*?\)", ".A(%s)" % last_q[int(match.group(1))].replace("\\", "\\\\"), block[2])
            driven += 1
    if driven != len(last_q):
        raise SystemExit("scan_mirror: %d scan outputs driven for %d chains" % (driven, len(last_q)))

    # Give the gates that synthesis named names of their own, so that none pairs by name with a layout cell
    renamed = 0
    for block in blocks:
        if re.fullmatch(r"_\d+_", block[1].strip()):
            block[1] = "eco" + block[1].strip()
            renamed += 1

    # Write the netlist back in its own order
    out = []
    index = 0
    for piece in pieces:
        if piece is None:
            cell, name, body = blocks[index]
            out.append("  %s %s (\n%s\n  );\n" % (cell, name, body))
            index += 1
        else:
            out.append(piece)
    with open(out_path, "w") as handle:
        handle.write("".join(out))
    print("scan_mirror: %d flops in %d chains take their scan cells, %d scan outputs, %d gates renamed" %
          (swapped, len(chains), driven, renamed))


main()
