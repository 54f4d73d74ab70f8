#!/usr/bin/env python3
# usage: placement_png.py ROUTED_JSON OUT_PNG
import json
import re
import struct
import sys
import zlib

PALETTE = [
    (230, 25, 75), (60, 180, 75), (255, 225, 25), (0, 130, 200), (245, 130, 48),
    (145, 30, 180), (70, 240, 240), (240, 50, 230), (210, 245, 60), (250, 190, 212),
    (0, 128, 128), (220, 190, 255), (170, 110, 40), (128, 0, 0), (170, 255, 195),
    (128, 128, 0), (255, 215, 180), (0, 0, 128),
]
SCALE = 4


def png(path, width, height, pixels):
    raw = b"".join(b"\0" + bytes(v for px in row for v in px) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def unit_of(name):
    name = name.lstrip("\\")
    if "." not in name:
        return "(top)"
    parts = name.split(".")
    # the track finder sits in one generate block, whose units are told apart one level down
    if parts[0] == "g_finder" and len(parts) > 2:
        parts = parts[1:]
    first = parts[0]
    return first if first.startswith("g_zone") else re.sub(r"\[\d+\]$", "", first)


def main():
    design = json.load(open(sys.argv[1]))
    module = next(iter(design["modules"].values()))
    places = []
    for name, cell in module["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        m = re.match(r"X(\d+)/Y(\d+)/", bel)
        if m:
            places.append((int(m.group(1)), int(m.group(2)), unit_of(name), cell["type"]))
    if not places:
        sys.exit("no placed cells in %s" % sys.argv[1])
    units = sorted({u for _, _, u, _ in places})
    colour = {u: PALETTE[i % len(PALETTE)] for i, u in enumerate(units)}
    width = (max(x for x, _, _, _ in places) + 2) * SCALE
    height = (max(y for _, y, _, _ in places) + 2) * SCALE
    pixels = [[(24, 24, 24)] * width for _ in range(height)]
    for x, y, unit, kind in places:
        for dy in range(SCALE - 1):
            for dx in range(SCALE - 1):
                pixels[y * SCALE + dy][x * SCALE + dx] = colour[unit]
    png(sys.argv[2], width, height, pixels)
    for unit in units:
        count = sum(1 for p in places if p[2] == unit)
        print("%-28s rgb%s %6d cells" % (unit, colour[unit], count))


if __name__ == "__main__":
    main()
