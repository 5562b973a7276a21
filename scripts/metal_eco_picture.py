# Metal change map of a level
import argparse
import os
import re
import sys

from spare_picture import write_png
from spare_report import def_components, def_connections, lef_macros

BACKGROUND = (0, 0, 0)
MACRO = (45, 45, 60)
CELL_FILL = (22, 22, 30)
CELL_EDGE = (75, 75, 90)
NET_CELL_EDGE = (180, 180, 180)
SPARE_FILL = (70, 45, 0)
SPARE_EDGE = (200, 130, 0)
MOVED_FILL = (80, 0, 80)
MOVED_EDGE = (255, 70, 255)
OLD_WIRE = (165, 55, 55)
NEW_WIRE = {"Metal1": (70, 130, 255), "Metal2": (40, 220, 40), "Metal3": (255, 220, 0)}
OTHER_LAYER = (255, 120, 0)
VIA = (255, 255, 255)
VIA_SIZE = 0.36
ROUTING = re.compile(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\b")
TOKEN = re.compile(r"[()]|[^\s()]+")

KEY = ("Colour key: dim grey outlines are placed cells, amber the spare cells, magenta the cells with a pin "
       "on another net in the new layout, light grey outlines the other cells on a changed net and dark blue "
       "fill the macros. Dim red is the old layout's wire of the changed nets (vias as squares), and the new "
       "layout's is blue on Metal1, green on Metal2, yellow on Metal3, orange on any other layer, with its vias "
       "as white squares.")


def counted(shapes, kinds):
    return sum(1 for shape in shapes if shape[0] in kinds)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def layer_widths(paths):
    """Default width in um of every routing layer of the LEF files."""
    widths = {}
    for path in paths:
        layer = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER":
                layer = words[1]
            elif layer and words[:2] == ["END", layer]:
                layer = None
            elif layer and len(words) == 3 and words[0] == "WIDTH" and words[2] == ";" and layer not in widths:
                widths[layer] = float(words[1])
    return widths


def def_nets(path, names):
    """Pins and routing text of the named nets of a DEF, and its distance units."""
    text = open(path).read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    section = text.split("\nNETS", 1)[1].split("\nEND NETS", 1)[0]
    nets = {}
    for block in re.split(r"\n\s*-\s+", section)[1:]:
        name, rest = block.split(None, 1) if " " in block else (block, "")
        name = unescape(name)
        if name not in names:
            continue
        header = re.split(r"\+", rest, 1)[0]
        pins = [(unescape(instance), pin) for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", header)]
        routing = ""
        found = ROUTING.search(rest)
        if found:
            routing = rest[found.start():].rsplit(";", 1)[0]
            other = re.search(r"\+\s*(?!ROUTED|FIXED|COVER|NOSHIELD)[A-Z]", routing)
            routing = routing[:other.start()] if other else routing
        nets[name] = {"pins": pins, "routing": routing}
    return nets, units


def net_shapes(routing, units, widths):
    """Wire segments, patches and vias of a net's routing as (kind, layer, box in um)."""
    shapes = []
    for statement in re.split(r"\bNEW\b|" + ROUTING.pattern, routing):
        tokens = TOKEN.findall(statement)
        if not tokens:
            continue
        layer = tokens[0]
        half = widths.get(layer, 0.2) / 2
        point = None
        index = 1
        while index < len(tokens):
            word = tokens[index]

            # Point, with "*" for the previous coordinate, and the wire from the last one
            if word == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                x = point[0] if values[0] == "*" else int(values[0]) / units
                y = point[1] if values[1] == "*" else int(values[1]) / units
                if point is not None and tokens[index - 1] != "VIRTUAL":
                    box = (min(point[0], x) - half, min(point[1], y) - half, max(point[0], x) + half, max(point[1], y) + half)
                    shapes.append(("wire", layer, box))
                point = (x, y)
                index = close + 1

            # Patch around the current point
            elif word == "RECT":
                close = tokens.index(")", index)
                dx1, dy1, dx2, dy2 = (int(value) / units for value in tokens[index + 2:close])
                shapes.append(("patch", layer, (point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2)))
                index = close + 1
            elif word in ("MASK", "STYLE", "TAPERRULE"):
                index += 2
            elif word in ("TAPER", "VIRTUAL"):
                index += 1

            # Any other word is a via at the current point
            else:
                half_via = VIA_SIZE / 2
                shapes.append(("via", word, (point[0] - half_via, point[1] - half_via, point[0] + half_via, point[1] + half_via)))
                index += 1
    return shapes


def main():
    parser = argparse.ArgumentParser(description="Draw the area of a level's changed nets in both layouts. " + KEY)
    parser.add_argument("old_def")
    parser.add_argument("new_def")
    parser.add_argument("changed_nets")
    parser.add_argument("image")
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--margin", type=float, default=10.0, help="um around the changed nets")
    args = parser.parse_args()

    names = [line.strip() for line in open(args.changed_nets) if line.strip()]
    if not names:
        sys.exit(f"metal_eco_picture: FAIL: {args.changed_nets} lists no net")
    lef_files = os.environ["LEF_FILES"].split()
    print(f"metal_eco_picture: {len(names)} changed nets from {args.changed_nets}")

    # Read both layouts
    print(f"metal_eco_picture: reading {len(lef_files)} LEF files")
    macros = lef_macros(lef_files)
    widths = layer_widths(lef_files)
    print(f"metal_eco_picture: reading {args.old_def}")
    old_nets, old_units = def_nets(args.old_def, set(names))
    old_pins = {(instance, pin): net for instance, pins in def_connections(args.old_def).items() for pin, net in pins}
    print(f"metal_eco_picture: reading {args.new_def}")
    new_nets, new_units = def_nets(args.new_def, set(names))
    new_pins = {(instance, pin): net for instance, pins in def_connections(args.new_def).items() for pin, net in pins}
    components = {name: (master, box) for name, master, box in def_components(args.new_def, macros)}

    # Cells with a pin on another net
    moved = {}
    for key in sorted(set(old_pins) | set(new_pins)):
        if old_pins.get(key) != new_pins.get(key):
            moved.setdefault(key[0], []).append(f"{key[1]} {old_pins.get(key, 'open')} -> {new_pins.get(key, 'open')}")
    print(f"metal_eco_picture: {len(moved)} cells have a pin on another net")
    for instance, changes in sorted(moved.items()):
        print(f"    {instance}: {', '.join(changes)}")

    # Shapes of each changed net in both layouts
    failures = []
    old_shapes = []
    new_shapes = []
    net_cells = set()
    print(f"metal_eco_picture: {'Net':<16} {'Pins 1.3':>8} {'Pins 1.3.1':>10} {'Wires 1.3':>9} {'Wires 1.3.1':>11} {'Vias 1.3.1':>10}")
    for name in names:
        old = old_nets.get(name)
        new = new_nets.get(name)
        if old is None and new is None:
            failures.append(f"net {name} is in neither DEF")
            continue
        old_list = net_shapes(old["routing"], old_units, widths) if old else []
        new_list = net_shapes(new["routing"], new_units, widths) if new else []
        if new and len(new["pins"]) > 1 and not new_list:
            failures.append(f"net {name} has {len(new['pins'])} pins but no wire in the new DEF")
        for net in (old, new):
            for instance, pin in net["pins"] if net else []:
                if instance == "PIN":
                    print(f"metal_eco_picture: port {pin} of net {name} is not drawn")
                elif instance in components:
                    net_cells.add(instance)
        old_shapes.extend(old_list)
        new_shapes.extend(new_list)
        print(f"metal_eco_picture: {name:<16} {len(old['pins']) if old else '-':>8} {len(new['pins']) if new else '-':>10} "
              f"{counted(old_list, ('wire', 'patch')):>9} {counted(new_list, ('wire', 'patch')):>11} {counted(new_list, ('via',)):>10}")
    if failures:
        for failure in failures:
            print(f"metal_eco_picture: FAIL: {failure}")
        sys.exit(1)

    # Area around the pins' cells and both layouts' wires
    boxes = [components[name][1] for name in net_cells] + [shape[2] for shape in old_shapes + new_shapes]
    area = (min(box[0] for box in boxes) - args.margin, min(box[1] for box in boxes) - args.margin,
            max(box[2] for box in boxes) + args.margin, max(box[3] for box in boxes) + args.margin)
    scale = (args.width - 1) / (area[2] - area[0])
    height = int((area[3] - area[1]) * scale) + 1
    pixels = [bytearray(BACKGROUND * args.width) for _ in range(height)]
    print(f"metal_eco_picture: area {', '.join(f'{value:.2f}' for value in area)} um, "
          f"{args.width} x {height} px at {scale:.2f} px/um")

    # Fill a box in um, at least the given number of pixels
    def paint(box, colour, least=1):
        x1 = int((box[0] - area[0]) * scale)
        x2 = max(int((box[2] - area[0]) * scale), x1 + least)
        y1 = int((area[3] - box[3]) * scale)
        y2 = max(int((area[3] - box[1]) * scale), y1 + least)
        x1, x2 = max(x1, 0), min(x2, args.width)
        if x2 <= x1:
            return
        for y in range(max(y1, 0), min(y2, height)):
            pixels[y][3 * x1:3 * x2] = bytes(colour) * (x2 - x1)

    # Draw a box's edges one pixel wide
    def frame(box, colour):
        paint((box[0], box[1], box[2], box[1]), colour)
        paint((box[0], box[3], box[2], box[3]), colour)
        paint((box[0], box[1], box[0], box[3]), colour)
        paint((box[2], box[1], box[2], box[3]), colour)

    # Draw the cells in the area, macros first
    shown = [(name, master, box) for name, (master, box) in components.items()
             if box[0] < area[2] and box[2] > area[0] and box[1] < area[3] and box[3] > area[1]
             and not master.startswith("sg13g2_fill")]
    for name, master, box in shown:
        if macros[master]["class"].startswith("BLOCK"):
            paint(box, MACRO)
    for name, master, box in shown:
        if macros[master]["class"].startswith("BLOCK"):
            continue
        if name in moved:
            paint(box, MOVED_FILL)
            frame(box, MOVED_EDGE)
        elif name.startswith("spare_"):
            paint(box, SPARE_FILL)
            frame(box, SPARE_EDGE)
        else:
            paint(box, CELL_FILL)
            frame(box, NET_CELL_EDGE if name in net_cells else CELL_EDGE)

    # Draw the old wires, then the new ones by layer with their vias on top
    least = 2
    for kind, layer, box in old_shapes:
        paint(box, OLD_WIRE, least if kind != "via" else 3)
    for kind, layer, box in sorted(new_shapes, key=lambda shape: (shape[0] == "via", shape[1])):
        paint(box, VIA if kind == "via" else NEW_WIRE.get(layer, OTHER_LAYER), least if kind != "via" else 3)
    write_png(args.image, args.width, height, pixels)

    spares = sum(1 for name, master, box in shown if name.startswith("spare_") and name not in moved)
    print(f"metal_eco_picture: drew {len(names)} nets, {len(old_shapes)} shapes of release 1.3 and {len(new_shapes)} "
          f"of release 1.3.1, {len(shown)} cells ({len([name for name in moved if name in components])} with a moved pin, "
          f"{spares} other spare cells, {len(net_cells)} on a changed net)")
    print(f"metal_eco_picture: {args.image} written")


if __name__ == "__main__":
    main()
