#!/usr/bin/env python3
# ============================================================================
# placement_png.py : small placement picture coloured by unit
# ============================================================================

import argparse
import json
import struct
import zlib

UNITS = [
    ("g_rx",      "receive lines",   (230, 120, 40)),
    ("g_fifo",    "line FIFOs",      (240, 200, 60)),
    ("g_arb",     "arbiters",        (150, 90, 200)),
    ("g_dec",     "decoders",        (60, 170, 220)),
    ("g_eng[0]",  "engine 0",        (200, 40, 40)),
    ("g_eng[1]",  "engine 1",        (40, 160, 60)),
    ("g_eng[2]",  "engine 2",        (40, 70, 200)),
    ("g_eng[3]",  "engine 3",        (200, 60, 180)),
    ("u_sram",    "SRAM controller", (120, 120, 120)),
    ("u_pub",     "publisher",       (20, 150, 150)),
    ("u_bridge",  "bridge",          (140, 100, 50)),
    ("u_mon",     "monitor",         (90, 90, 30)),
]
OTHER = ("other", (30, 30, 30))
SCALE = 5

# ----------------------------------------------------------------------------
# Legend font
# ----------------------------------------------------------------------------

# 5 x 7 glyphs, one row a value, bit 4 leftmost
GLYPHS = {
    " ": (0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x00),
    "0": (0x0E, 0x11, 0x13, 0x15, 0x19, 0x11, 0x0E),
    "1": (0x04, 0x0C, 0x04, 0x04, 0x04, 0x04, 0x0E),
    "2": (0x0E, 0x11, 0x01, 0x02, 0x04, 0x08, 0x1F),
    "3": (0x1F, 0x02, 0x04, 0x02, 0x01, 0x11, 0x0E),
    "A": (0x0E, 0x11, 0x11, 0x1F, 0x11, 0x11, 0x11),
    "F": (0x1F, 0x10, 0x10, 0x1E, 0x10, 0x10, 0x10),
    "I": (0x0E, 0x04, 0x04, 0x04, 0x04, 0x04, 0x0E),
    "M": (0x11, 0x1B, 0x15, 0x15, 0x11, 0x11, 0x11),
    "O": (0x0E, 0x11, 0x11, 0x11, 0x11, 0x11, 0x0E),
    "R": (0x1E, 0x11, 0x11, 0x1E, 0x14, 0x12, 0x11),
    "S": (0x0F, 0x10, 0x10, 0x0E, 0x01, 0x01, 0x1E),
    "a": (0x00, 0x00, 0x0E, 0x01, 0x0F, 0x11, 0x0F),
    "b": (0x10, 0x10, 0x16, 0x19, 0x11, 0x11, 0x1E),
    "c": (0x00, 0x00, 0x0E, 0x10, 0x10, 0x11, 0x0E),
    "d": (0x01, 0x01, 0x0D, 0x13, 0x11, 0x11, 0x0F),
    "e": (0x00, 0x00, 0x0E, 0x11, 0x1F, 0x10, 0x0E),
    "g": (0x00, 0x0F, 0x11, 0x11, 0x0F, 0x01, 0x0E),
    "h": (0x10, 0x10, 0x16, 0x19, 0x11, 0x11, 0x11),
    "i": (0x04, 0x00, 0x0C, 0x04, 0x04, 0x04, 0x0E),
    "l": (0x0C, 0x04, 0x04, 0x04, 0x04, 0x04, 0x0E),
    "m": (0x00, 0x00, 0x1A, 0x15, 0x15, 0x11, 0x11),
    "n": (0x00, 0x00, 0x16, 0x19, 0x11, 0x11, 0x11),
    "o": (0x00, 0x00, 0x0E, 0x11, 0x11, 0x11, 0x0E),
    "p": (0x00, 0x00, 0x1E, 0x11, 0x1E, 0x10, 0x10),
    "r": (0x00, 0x00, 0x16, 0x19, 0x10, 0x10, 0x10),
    "s": (0x00, 0x00, 0x0E, 0x10, 0x0E, 0x01, 0x1E),
    "t": (0x08, 0x08, 0x1C, 0x08, 0x08, 0x09, 0x06),
    "u": (0x00, 0x00, 0x11, 0x11, 0x11, 0x13, 0x0D),
    "v": (0x00, 0x00, 0x11, 0x11, 0x11, 0x0A, 0x04),
}
TEXT_SCALE = 2
LINE_HEIGHT = 20
LEGEND_WIDTH = 240


def colour(name):
    for prefix, _, rgb in UNITS:
        if name.startswith(prefix):
            return rgb
    return OTHER[1]


def fill(pixels, x0, y0, width, height, rgb):
    for y in range(y0, y0 + height):
        row = pixels[y]
        for x in range(x0, x0 + width):
            row[3 * x:3 * x + 3] = list(rgb)


def draw_text(pixels, x0, y0, text):
    for index, char in enumerate(text):
        if char not in GLYPHS:
            raise SystemExit(f"placement_png: no glyph for {char!r}")
        for row, bits in enumerate(GLYPHS[char]):
            for column in range(5):
                if bits & (0x10 >> column):
                    fill(pixels, x0 + TEXT_SCALE * (6 * index + column), y0 + TEXT_SCALE * row,
                         TEXT_SCALE, TEXT_SCALE, (0, 0, 0))


def draw_legend(pixels, x0):
    for index, (label, rgb) in enumerate([entry[1:] for entry in UNITS] + [OTHER]):
        y0 = 10 + LINE_HEIGHT * index
        fill(pixels, x0, y0, 14, 14, rgb)
        draw_text(pixels, x0 + 22, y0, label)


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"tEXt", b"Software\x00flow/placement_png.py"))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("placement")
    parser.add_argument("png")
    args = parser.parse_args()

    with open(args.placement) as handle:
        data = json.load(handle)
    die_width = data["width"] * SCALE
    width = die_width + LEGEND_WIDTH
    height = max(data["height"] * SCALE, 20 + LINE_HEIGHT * (len(UNITS) + 1))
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
    draw_legend(pixels, die_width + 12)
    write_png(args.png, width, height, pixels)


if __name__ == "__main__":
    main()
