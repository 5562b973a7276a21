# Mask list of two GDS files of one level
import argparse
import glob
import hashlib
import os
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db

METAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2",
                "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
START = time.time()


def say(text):
    print(f"gds_masks: [{time.time() - START:6.1f} s] {text}", flush=True)


def stop(text):
    print(f"gds_masks: FAIL: {text}", flush=True)
    sys.exit(1)


def kit_layer_names(path):
    """Layer name of every layer/datatype in the kit's layer properties."""
    if path is None:
        pattern = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/*.lyp")
        found = sorted(glob.glob(pattern))
        if len(found) != 1:
            stop(f"expected one layer properties file as {pattern}, found {len(found)}")
        path = found[0]
    try:
        tree = ElementTree.parse(path)
    except (OSError, ElementTree.ParseError) as error:
        stop(f"cannot read the kit's layer names from {path}: {error}")
    names = {}
    for entry in tree.iter("properties"):
        name = entry.findtext("name")
        source = (entry.findtext("source") or "").split("@")[0].strip()
        if name and "/" in source:
            layer, datatype = source.split("/")
            names.setdefault((int(layer), int(datatype)), name)
    if not names:
        stop(f"{path} names no layer")
    return path, names


def layer_set(text, names):
    """Layer/datatypes named by a list of kit names (Metal4, Metal4.pin) or numbers (50/0)."""
    chosen = set()
    for word in [item.strip() for item in (text or "").split(",") if item.strip()]:
        if "/" in word:
            layer, datatype = word.split("/")
            chosen.add((int(layer), int(datatype)))
            continue
        matched = {key for key, name in names.items() if name == word or name.split(".")[0] == word}
        if not matched:
            stop(f"layer {word} is not in the kit's layer names")
        chosen |= matched
    return chosen


def read_gds(label, path):
    """Layout and top cell of one file, stopping on a missing, unreadable or empty file."""
    if not os.path.isfile(path):
        stop(f"{label} {path} is missing")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        stop(f"{label} {path} cannot be read: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        stop(f"{label} {path} has {len(tops)} top cells, not one")
    digest = hashlib.sha256(open(path, "rb").read()).hexdigest()[:12]
    say(f"read {label} {path} (sha256 {digest}), top cell {tops[0].name}, {layout.cells()} cells")
    return layout, tops[0], digest


def flat_texts(layout, top, layer):
    """Every text below the top cell as (string, x, y), counted."""
    found = Counter()
    if layer is None:
        return found
    shapes = top.begin_shapes_rec(layer)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found[(text.string, text.x, text.y)] += 1
        shapes.next()
    return found


def compare_layer(key, first, second, store):
    """Flat shape counts of one layer/datatype in both files and what lies in one only."""
    row = {"key": key}
    regions = []
    for side, (layout, top) in (("a", first), ("b", second)):
        layer = layout.find_layer(*key)
        if layer is None:
            regions.append(db.Region())
            row[f"texts_{side}"] = Counter()
        else:
            regions.append(db.Region(top.begin_shapes_rec(layer), store))
            row[f"texts_{side}"] = flat_texts(layout, top, layer)
        row[f"shapes_{side}"] = regions[-1].count()

    # Merged-region XOR, then each side's part only where the XOR is not empty
    difference = regions[0] ^ regions[1]
    row["only_a"] = row["only_b"] = 0
    if not difference.is_empty():
        row["only_a"] = (regions[0] - regions[1]).count()
        row["only_b"] = (regions[1] - regions[0]).count()
    row["text_only_a"] = sum((row["texts_a"] - row["texts_b"]).values())
    row["text_only_b"] = sum((row["texts_b"] - row["texts_a"]).values())
    row["differs"] = any(row[name] for name in ("only_a", "only_b", "text_only_a", "text_only_b"))
    return row


def table(header, rows):
    """Simple reStructuredText table."""
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def compare(args):
    map_path, names = kit_layer_names(args.layer_map)
    say(f"kit layer names from {map_path} ({len(names)} layer/datatypes)")
    allowed = layer_set(args.allowed, names)
    held = layer_set(args.held, names)

    first, first_top, first_digest = read_gds("A", args.first)
    second, second_top, second_digest = read_gds("B", args.second)
    if first_top.name != second_top.name:
        stop(f"top cells differ: {first_top.name} in A, {second_top.name} in B")
    if abs(first.dbu - second.dbu) > 1e-12:
        stop(f"database units differ: {first.dbu} um in A, {second.dbu} um in B")

    # Every layer/datatype of either file, in number order
    keys = sorted({(info.layer, info.datatype) for layout in (first, second)
                   for info in (layout.get_info(index) for index in layout.layer_indexes())})
    store = db.DeepShapeStore()
    store.threads = args.threads
    rows = []
    for key in keys:
        row = compare_layer(key, (first, first_top), (second, second_top), store)
        row["name"] = names.get(key, "not in the kit")
        row["class"] = "held" if key in held else "metal" if key in allowed else "base"
        if not (row["shapes_a"] or row["shapes_b"] or row["texts_a"] or row["texts_b"]):
            continue
        rows.append(row)
        texts = sum(row["texts_a"].values()), sum(row["texts_b"].values())
        say(f"{key[0]}/{key[1]} {row['name']} ({row['class']}): {row['shapes_a']} / {row['shapes_b']} shapes, "
            f"{texts[0]} / {texts[1]} texts, only in A {row['only_a'] + row['text_only_a']}, "
            f"only in B {row['only_b'] + row['text_only_b']}")
    for label, layout, top in (("A", first, first_top), ("B", second, second_top)):
        if not any(row[f"shapes_{label.lower()}"] or row[f"texts_{label.lower()}"] for row in rows):
            stop(f"{label} has no shapes below {top.name}")

    # Mask list
    differing = [row for row in rows if row["differs"]]
    failing = [row for row in differing if row["class"] != "metal"]
    cells = lambda row: [f"{row['key'][0]}/{row['key'][1]}", row["name"], row["class"],
                         row["shapes_a"], row["shapes_b"], row["only_a"], row["only_b"],
                         f"{sum(row['texts_a'].values())} / {sum(row['texts_b'].values())}",
                         f"{row['text_only_a']} / {row['text_only_b']}"]
    header = ["Layer", "Name", "Class", "Shapes A", "Shapes B", "Only in A", "Only in B", "Texts A / B",
              "Texts only in A / B"]
    title = f"Mask list of {first_top.name}"
    lines = [title, "=" * len(title), "",
             f"Generated by scripts/gds_masks.py from two GDS files of {first_top.name}, flattened from the top",
             "cell with every cell that it places (a partition's cell included). Shapes are the flat polygon,",
             "box and path counts. Only in A and only in B count the polygons of A NOT B and B NOT A after both",
             "sides are merged, so a shape that is split or drawn twice but covers the same area is no difference.",
             "Texts are compared as lists of string and position. Layer names are the kit's",
             f"({os.path.basename(map_path)}). Metal layers may differ, held and base layers must not.", "",
             f"A: {args.first} (sha256 {first_digest})",
             f"B: {args.second} (sha256 {second_digest})", "",
             f"Metal layers: {', '.join(sorted({names[key].split('.')[0] for key in allowed - held if key in names}))}",
             f"Held layers: {', '.join(sorted({names[key].split('.')[0] for key in held if key in names})) or 'none'}",
             "", "Layers that differ", "------------------", ""]
    lines += table(header, [cells(row) for row in differing]) if differing else ["No layer differs."]
    lines += ["", "Every layer", "-----------", ""] + table(header, [cells(row) for row in rows]) + [""]
    if failing:
        verdict = "FAIL: held or base layers differ: " + \
                  ", ".join(f"{row['key'][0]}/{row['key'][1]} {row['name']}" for row in failing)
    else:
        verdict = f"PASS: no held or base layer differs, metal layers that differ: {len(differing)}"
    lines += [f"Result: {verdict}", ""]
    open(args.report, "w").write("\n".join(lines))
    say(f"mask list written to {args.report}")
    for row in differing:
        say(f"differs: {row['key'][0]}/{row['key'][1]} {row['name']} ({row['class']})")
    say(verdict)
    sys.exit(1 if failing else 0)


def probe_copy(args):
    """Copy a GDS with one shape of one layer moved, in a private copy of one placed cell."""
    map_path, names = kit_layer_names(args.layer_map)
    keys = sorted(layer_set(args.probe_layer, names))
    layout, top, digest = read_gds("source", args.first)
    layers = [layout.find_layer(*key) for key in keys if layout.find_layer(*key) is not None]
    if not layers:
        stop(f"{args.first} has no layer {args.probe_layer}")

    # Take the first placed cell, by name and place, that draws the layer itself
    chosen = None
    for instance in sorted(top.each_inst(), key=lambda inst: (inst.cell.name, inst.trans.disp.x, inst.trans.disp.y)):
        for layer in layers:
            if not instance.cell.shapes(layer).is_empty():
                chosen = instance, layer
                break
        if chosen:
            break
    if not chosen:
        stop(f"no cell placed in {top.name} draws {args.probe_layer}")
    instance, layer = chosen
    source = instance.cell
    copy = layout.cell(layout.add_cell(f"{source.name}_probe"))
    copy.copy_shapes(source)
    copy.copy_instances(source)

    # Shift the first shape of the layer and place the copy in that one instance
    shape = next(iter(copy.shapes(layer).each()))
    before = shape.dbbox()
    shape.transform(db.DTrans(args.probe_shift, 0))
    instance.cell_index = copy.cell_index()
    layout.write(args.probe_copy)
    info = layout.get_info(layer)
    say(f"probe: {names.get((info.layer, info.datatype))} shape {before} of {source.name} moved by "
        f"{args.probe_shift} um in x, in instance at {instance.dtrans.disp} only, written to {args.probe_copy}")


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files of one level layer by layer")
    parser.add_argument("first", metavar="A")
    parser.add_argument("second", metavar="B", nargs="?")
    parser.add_argument("--report", help="mask list to write")
    parser.add_argument("--layer-map", help="the kit's layer properties (.lyp), found under $PDK_ROOT by default")
    parser.add_argument("--allowed", default=",".join(METAL_LAYERS), help="layers that may differ, by kit name")
    parser.add_argument("--held", default="", help="layers of the allowed set that must not differ either")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--probe-copy", metavar="COPY", help="write a copy of A with one shape moved, and stop")
    parser.add_argument("--probe-layer", default="Activ.drawing")
    parser.add_argument("--probe-shift", type=float, default=0.5)
    args = parser.parse_args()
    if args.probe_copy:
        probe_copy(args)
        return
    if not args.second or not args.report:
        parser.error("give A, B and --report")
    compare(args)


if __name__ == "__main__":
    main()
