#!/usr/bin/env python3
# ============================================================================
# layout_png.py    Placement picture of a DEF, cells coloured by unit
# ============================================================================
"""Draws the die, the macros and every placed cell of a DEF into a PNG.

Registers keep their unit's instance name after flat synthesis, so they are
coloured by unit. Other cells are grey, macros and hardened blocks dark.

Usage: layout_png.py DEF OUT.png LEF [LEF ...] [--width 900]
"""

import argparse
import re
import struct
import zlib

UNIT_COLOURS = [
    (230, 25, 75), (60, 180, 75), (255, 225, 25), (0, 130, 200), (245, 130, 48),
    (145, 30, 180), (70, 240, 240), (240, 50, 230), (210, 245, 60), (250, 190, 212),
    (0, 128, 128), (220, 190, 255), (170, 110, 40), (255, 250, 200), (128, 0, 0),
    (170, 255, 195), (128, 128, 0), (255, 215, 180), (0, 0, 128), (128, 128, 128),
]
BACKGROUND = (16, 16, 24)
CORE_CELL = (90, 90, 100)
MACRO = (45, 60, 80)
MACRO_EDGE = (200, 200, 210)


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                    macro = None
    return sizes


def read_def(path):
    units = 1000.0
    die = None
    cells = []
    with open(path) as handle:
        text = handle.read()
    found = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if found:
        units = float(found.group(1))
    found = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    die = tuple(int(value) / units for value in found.groups())
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    pattern = re.compile(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|FIRM)\s+"
                         r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    for match in pattern.finditer(section):
        name, master, x, y, orient = match.groups()
        cells.append((name, master, int(x) / units, int(y) / units, orient))
    return die, cells


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3])
                   for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xffffffff)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout")
    parser.add_argument("out")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    sizes = read_sizes(args.lefs)
    die, cells = read_def(args.layout)
    x0, y0, x1, y1 = die
    scale = args.width / (x1 - x0)
    width = args.width
    height = max(1, int(round((y1 - y0) * scale)))
    pixels = bytearray(BACKGROUND * (width * height))

    def fill(box, colour, edge=None):
        left = max(0, int((box[0] - x0) * scale))
        right = min(width - 1, int((box[2] - x0) * scale))
        top = max(0, int((y1 - box[3]) * scale))
        bottom = min(height - 1, int((y1 - box[1]) * scale))
        for row in range(top, bottom + 1):
            for column in range(left, right + 1):
                on_edge = edge and (row in (top, bottom) or column in (left, right))
                offset = 3 * (row * width + column)
                pixels[offset:offset + 3] = bytes(edge if on_edge else colour)

    units = {}
    large = []
    for name, master, x, y, orient in cells:
        if master not in sizes:
            continue
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        box = (x, y, x + w, y + h)
        if w * h > 2000.0:
            large.append(box)
            continue
        colour = CORE_CELL
        unit = name.split(".")[0] if "." in name else None
        if unit and unit.startswith("u_") and "$_" in name or (unit and "_DFF" in name):
            colour = units.setdefault(unit, UNIT_COLOURS[len(units) % len(UNIT_COLOURS)])
        fill(box, colour)
    for box in large:
        fill(box, MACRO, MACRO_EDGE)

    write_png(args.out, pixels, width, height)
    legend = ", ".join("%s rgb%s" % (unit, colour) for unit, colour in units.items())
    print("wrote %s (%d x %d px, %.0f x %.0f um); units: %s"
          % (args.out, width, height, x1 - x0, y1 - y0, legend))


if __name__ == "__main__":
    main()
