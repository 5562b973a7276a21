# TopMetal2 spacing of wide lines
import os
import sys

import klayout.db as db

# TopMetal2 lines wider than 5 um keep 5 um from any TopMetal2 line they run beside for over 50 um
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0
TOPMETAL2 = (134, 0)

gds_files = sys.argv[1:]
if not gds_files:
    sys.exit("usage: topmetal2.py GDS...")

failures = 0
for gds in gds_files:
    if not os.path.exists(gds):
        print(f"topmetal2: {gds} missing FAIL", flush=True)
        failures += 1
        continue
    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    dbu = layout.dbu
    layer = layout.find_layer(*TOPMETAL2)
    if layer is None:
        print(f"topmetal2: {gds} ({top.name}) has no TopMetal2", flush=True)
        continue
    metal = db.Region(top.begin_shapes_rec(layer)).merged()

    # Parts of lines wider than 5 um survive an opening by just over half that width
    half = int(round(WIDE_UM / 2 / dbu)) + 1
    wide = metal.sized(-half).sized(half)

    # Pairs of facing edges under 5 um apart over more than 50 um, kept where one side is wide
    pairs = metal.space_check(int(round(SPACE_UM / dbu)), False, db.Metrics.Projection, None,
                              int(round(RUN_UM / dbu)) + 1, None)
    found = []
    for pair in pairs.each():
        probes = []
        for edge, other in ((pair.first, pair.second), (pair.second, pair.first)):
            middle = db.Point((edge.p1.x + edge.p2.x) // 2, (edge.p1.y + edge.p2.y) // 2)
            facing = db.Point((other.p1.x + other.p2.x) // 2, (other.p1.y + other.p2.y) // 2)
            step_x = 0 if edge.dx() else (half if middle.x > facing.x else -half)
            step_y = 0 if edge.dy() else (half if middle.y > facing.y else -half)
            probes.append(db.Box(middle.x + step_x - 1, middle.y + step_y - 1, middle.x + step_x + 1, middle.y + step_y + 1))
        if any(not db.Region(probe).interacting(wide).is_empty() for probe in probes):
            found.append(pair)
    print(f"topmetal2: {gds} ({top.name}): {metal.count()} TopMetal2 shapes, {wide.count()} wide parts, "
          f"{pairs.count()} close runs, {len(found)} breaking the rule", flush=True)
    for pair in found[:10]:
        box = pair.bbox()
        print(f"topmetal2:   {pair.distance() * dbu:.2f} um apart at ({box.left * dbu:.1f}, {box.bottom * dbu:.1f})"
              f" to ({box.right * dbu:.1f}, {box.top * dbu:.1f})", flush=True)
    failures += len(found)

print("topmetal2: " + ("FAIL" if failures else "PASS"), flush=True)
sys.exit(1 if failures else 0)
