#!/usr/bin/env python3
"""Picture of the spare clusters on a placed layout

Draws the core, the SRAMs (pink), the logic cells' density (grey), the east channel (blue edge),
and every spare cell (red) with a frame round its cluster (yellow), from the layout's DEF.
The layout viewer does not draw single cells at this scale, so the picture is drawn here.

    scripts/spare_picture.py LAYOUT.def OUT.png [--um-per-pixel 2] [--patch PATCH.rpt] [--nets NETS.txt]
                             [--window X0 Y0 X1 Y1]

With a metal patch's report, the spares that the patch uses are drawn in green, with a green frame,
and the wires of the nets listed in cyan.
"""

import argparse
import re
import struct
import zlib

SRAM_SIZE = (683.1, 416.5)
PHYSICAL = ("tapvpwrvgnd_", "decap_", "fill_", "diode_")


def read(path):
    text = open(path).read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    start, end = text.index("\nCOMPONENTS"), text.index("\nEND COMPONENTS")
    cells, macros, spares, names = [], [], {}, {}
    for statement in text[start:end].split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement, re.S)
        if not match:
            continue
        name, master = match.group(1), match.group(2)
        x, y = int(match.group(3)) / units, int(match.group(4)) / units
        spare = re.match(r"spare_(\d+)_", name)
        if "sram" in master:
            macros.append((x, y))
        elif spare:
            spares.setdefault(int(spare.group(1)), []).append((x, y))
            names[(int(spare.group(1)), len(spares[int(spare.group(1))]) - 1)] = name
        elif not master.split("__")[-1].startswith(PHYSICAL):
            cells.append((x, y))
    return die, cells, macros, spares, names


def wires(path, names):
    """Segments of the named nets' routes, in um."""
    text = open(path).read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    start, end = text.index("\nNETS"), text.index("\nEND NETS")
    segments = []
    for statement in text[start:end].split(";"):
        head = re.match(r"\s*-\s+(\S+)", statement)
        if not head or head.group(1) not in names:
            continue
        for path_text in re.split(r"\+ ROUTED|\bNEW\b", statement)[1:]:
            last = None
            for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", path_text):
                point = (last[0] if x == "*" else int(x) / units, last[1] if y == "*" else int(y) / units)
                if last is not None:
                    segments.append((last, point))
                last = point
    return segments


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--um-per-pixel", type=float, default=2.0)
    parser.add_argument("--patch", help="patch report naming the used spares")
    parser.add_argument("--window", type=float, nargs=4, help="part of the die to draw, in um")
    parser.add_argument("--nets", help="file of nets whose wires are drawn")
    args = parser.parse_args()
    die, cells, macros, spares, names = read(args.def_file)
    used = set()
    if args.patch:
        used = {line.split()[1] for line in open(args.patch) if line.startswith("spare ")}
        if not used:
            raise SystemExit(f"spare_picture: {args.patch} names no used spare")
    if args.window:
        die = list(args.window)
    scale = args.um_per_pixel
    width, height = int((die[2] - die[0]) / scale) + 1, int((die[3] - die[1]) / scale) + 1
    pixels = bytearray(width * height * 3)

    def put(px, py, colour):
        if 0 <= px < width and 0 <= py < height:
            offset = ((height - 1 - py) * width + px) * 3
            pixels[offset:offset + 3] = bytes(colour)

    def box(x0, y0, x1, y1, colour, fill=False, thickness=1):
        px0, py0, px1, py1 = (int((x0 - die[0]) / scale), int((y0 - die[1]) / scale),
                              int((x1 - die[0]) / scale), int((y1 - die[1]) / scale))
        for px in range(px0, px1 + 1):
            for py in range(py0, py1 + 1):
                edge = min(px - px0, px1 - px, py - py0, py1 - py) < thickness
                if fill or edge:
                    put(px, py, colour)

    # Logic density: cells per pixel, in grey
    density = {}
    for x, y in cells:
        key = (int((x - die[0]) / scale), int((y - die[1]) / scale))
        density[key] = density.get(key, 0) + 1
    for (px, py), count in density.items():
        level = min(255, 70 + 40 * count)
        put(px, py, (level, level, level))
    for x, y in macros:
        box(x, y, x + SRAM_SIZE[0], y + SRAM_SIZE[1], (150, 90, 100), fill=True)
        box(x, y, x + SRAM_SIZE[0], y + SRAM_SIZE[1], (230, 150, 160), thickness=2)
    if macros:
        east = max(x for x, _ in macros) + SRAM_SIZE[0]
        box(east, die[1] + 10, die[2] - 10, die[3] - 10, (80, 140, 255), thickness=2)
    box(die[0] + 10, die[1] + 10, die[2] - 10, die[3] - 10, (120, 120, 120))
    frame = max(1, int(3 * 2.0 / scale))
    for cluster, members in spares.items():
        xs, ys = [p[0] for p in members], [p[1] for p in members]
        hit = any(names[(cluster, index)] in used for index in range(len(members)))
        box(min(xs) - 24, min(ys) - 24, max(xs) + 30, max(ys) + 30, (60, 220, 60) if hit else (255, 220, 0),
            thickness=frame)
        for index, (x, y) in enumerate(members):
            if names[(cluster, index)] in used:
                box(x - 1, y - 1, x + 4, y + 3.7, (60, 255, 60), fill=True)
            else:
                box(x, y, x + 3, y + 2.7, (255, 40, 40), fill=True)
    if args.nets:
        for (x0, y0), (x1, y1) in wires(args.def_file, set(open(args.nets).read().split())):
            steps = int(max(abs(x1 - x0), abs(y1 - y0)) / scale) + 1
            for step in range(steps + 1):
                x, y = x0 + (x1 - x0) * step / steps, y0 + (y1 - y0) * step / steps
                put(int((x - die[0]) / scale), int((y - die[1]) / scale), (0, 230, 255))
    write_png(args.png, width, height, pixels)
    print(f"spare_picture: {len(spares)} clusters, {sum(len(m) for m in spares.values())} spares, {len(used)} used, "
          f"{width} x {height} px: {args.png}")


if __name__ == "__main__":
    main()
