# Spare cell map of a level
import argparse
import os
import re
import struct
import zlib

from spare_report import def_components, lef_macros

BACKGROUND = (0, 0, 0)
OUTLINE = (128, 128, 128)
MACRO = (70, 70, 90)
CELL = (40, 90, 160)
SPARE = (255, 60, 40)
TIE = (255, 220, 0)


def write_png(path, width, height, pixels):
    """Write an RGB image, rows from the top."""
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draw the placed cells of a level with its spare cells marked")
    parser.add_argument("def_file")
    parser.add_argument("image")
    parser.add_argument("--width", type=int, default=960)
    args = parser.parse_args()

    macros = lef_macros(os.environ["LEF_FILES"].split())
    text = open(args.def_file).read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(value) / units for value in re.search(r"^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M).groups()]
    scale = (args.width - 1) / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    pixels = [bytearray(BACKGROUND * args.width) for _ in range(height)]

    # Fill a box in um, at least one pixel
    def paint(box, colour, grow=0):
        x1 = int((box[0] - die[0]) * scale) - grow
        x2 = max(int((box[2] - die[0]) * scale), x1 + 1) + grow
        y1 = int((die[3] - box[3]) * scale) - grow
        y2 = max(int((die[3] - box[1]) * scale), y1 + 1) + grow
        for y in range(max(y1, 0), min(y2, height)):
            row = pixels[y]
            for x in range(max(x1, 0), min(x2, args.width)):
                row[3 * x:3 * x + 3] = bytes(colour)

    # Draw macros, cells, then spares on top
    components = def_components(args.def_file, macros)
    spares = 0
    for name, master, box in components:
        if macros[master]["class"].startswith("BLOCK"):
            paint(box, MACRO)
    for name, master, box in components:
        if not macros[master]["class"].startswith("BLOCK") and not master.startswith("sg13g2_fill") \
                and not name.startswith("spare_"):
            paint(box, CELL)
    for name, master, box in components:
        if name.startswith("spare_"):
            paint(box, TIE if master in ("sg13g2_tielo", "sg13g2_tiehi") else SPARE, grow=1)
            spares += 1
    for x in range(args.width):
        pixels[0][3 * x:3 * x + 3] = bytes(OUTLINE)
        pixels[-1][3 * x:3 * x + 3] = bytes(OUTLINE)
    for row in pixels:
        row[0:3] = bytes(OUTLINE)
        row[-3:] = bytes(OUTLINE)
    write_png(args.image, args.width, height, pixels)
    print(f"spare_picture: {args.image}, {spares} spare cells of {len(components)} components")


if __name__ == "__main__":
    main()
