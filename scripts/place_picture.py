#!/usr/bin/env python3
"""Draw a small PNG of a routed nextpnr-ecp5 design, one pixel block per tile, coloured by unit."""
import json
import re
import struct
import sys
import zlib

COLUMNS, ROWS, SCALE = 126, 95, 4

# unit colours, matched against the cell name in order
UNITS = [
    (r"^core\.lane\[0\]\.decoder", (230, 90, 60)),
    (r"^core\.lane\[1\]\.decoder", (240, 170, 40)),
    (r"^core\.lane\[2\]\.decoder", (90, 180, 80)),
    (r"^core\.lane\[3\]\.decoder", (60, 150, 220)),
    (r"^shell\.receiver", (170, 80, 200)),
    (r"^shell\.transmitter", (200, 80, 150)),
    (r"^shell\.memory", (120, 120, 120)),
    (r"^shell\.", (160, 140, 100)),
    (r"^core\.", (40, 40, 40)),
]
OTHER = (180, 180, 180)
EMPTY = (250, 250, 250)


def png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(sum((pixels[y * width + x] for x in range(width)), ()))
                   for y in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    design = json.load(open(sys.argv[1]))
    top = next(iter(design["modules"].values()))
    tiles = {}
    for name, cell in top["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            continue
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not match:
            continue
        colour = OTHER
        for pattern, unit_colour in UNITS:
            if re.search(pattern, name):
                colour = unit_colour
                break
        tiles.setdefault((int(match.group(1)), int(match.group(2))), []).append(colour)
    if not tiles:
        sys.exit(f"{sys.argv[1]}: no placed cells")

    width, height = COLUMNS * SCALE, ROWS * SCALE
    pixels = [EMPTY] * (width * height)
    for (x, y), colours in tiles.items():
        colour = max(set(colours), key=colours.count)
        for dy in range(SCALE):
            for dx in range(SCALE):
                px, py = x * SCALE + dx, y * SCALE + dy
                if px < width and py < height:
                    pixels[py * width + px] = colour
    png(sys.argv[2], width, height, pixels)


if __name__ == "__main__":
    main()
