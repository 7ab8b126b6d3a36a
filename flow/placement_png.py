#!/usr/bin/env python3
# ============================================================================
# placement_png.py : small placement picture coloured by unit
# ============================================================================

import argparse
import json
import struct
import zlib

UNITS = [
    ("g_rx",      (230, 120, 40)),
    ("g_fifo",    (240, 200, 60)),
    ("g_arb",     (150, 90, 200)),
    ("g_dec",     (60, 170, 220)),
    ("g_eng[0]",  (200, 40, 40)),
    ("g_eng[1]",  (40, 160, 60)),
    ("g_eng[2]",  (40, 70, 200)),
    ("g_eng[3]",  (200, 60, 180)),
    ("u_sram",    (120, 120, 120)),
    ("u_pub",     (20, 150, 150)),
    ("u_bridge",  (140, 100, 50)),
    ("u_mon",     (90, 90, 30)),
]
OTHER = (30, 30, 30)
SCALE = 5


def colour(name):
    for prefix, rgb in UNITS:
        if name.startswith(prefix):
            return rgb
    return OTHER


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("placement")
    parser.add_argument("png")
    args = parser.parse_args()

    with open(args.placement) as handle:
        data = json.load(handle)
    width = data["width"] * SCALE
    height = data["height"] * SCALE
    pixels = [[255] * (3 * width) for _ in range(height)]
    tiles = {}
    for name, kind, x, y in data["cells"]:
        tiles.setdefault((x, y), []).append(name)
    for (x, y), names in tiles.items():
        counts = {}
        for name in names:
            counts[colour(name)] = counts.get(colour(name), 0) + 1
        rgb = max(counts, key=counts.get)
        for dy in range(SCALE - 1):
            row = pixels[y * SCALE + dy]
            for dx in range(SCALE - 1):
                base = 3 * (x * SCALE + dx)
                row[base:base + 3] = list(rgb)
    write_png(args.png, width, height, pixels)


if __name__ == "__main__":
    main()
