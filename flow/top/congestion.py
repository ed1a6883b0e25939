#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# congestion.py : picture of global-route overflow over the die
# ----------------------------------------------------------------------------

import argparse
import re
import struct
import zlib

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--lef", required=True, help="the tiles' abstract")
parser.add_argument("--pixel", type=float, default=1.0, help="microns a pixel")
args = parser.parse_args()

# Die and blocks from the DEF
text = open(args.def_file).read()
dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(v) / dbu for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
blocks = [(int(x) / dbu, int(y) / dbu) for x, y in re.findall(r"- \S+ vsu_tile \+ FIXED \( (\d+) (\d+) \)", text)]
block_size = tuple(float(v) for v in re.search(r"MACRO vsu_tile\b.*?SIZE ([\d.]+) BY ([\d.]+)", open(args.lef).read(), re.S).groups())

width = int(die[2] / args.pixel) + 1
height = int(die[3] / args.pixel) + 1
overflow = [[0] * width for _ in range(height)]

# Overflowing gcells
pattern = re.compile(r"capacity:(\d+) usage:(\d+).*?bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", re.S)
for capacity, usage, x0, y0, x1, y1 in pattern.findall(open(args.report).read()):
    excess = int(usage) - int(capacity)
    for row in range(int(float(y0) / args.pixel), int(float(y1) / args.pixel) + 1):
        for column in range(int(float(x0) / args.pixel), int(float(x1) / args.pixel) + 1):
            if 0 <= row < height and 0 <= column < width:
                overflow[row][column] = max(overflow[row][column], excess)

# Colours: grey die, blue blocks, yellow to red by excess tracks
pixels = [[(40, 40, 40)] * width for _ in range(height)]
for bx, by in blocks:
    for row in range(int(by / args.pixel), int((by + block_size[1]) / args.pixel)):
        for column in range(int(bx / args.pixel), int((bx + block_size[0]) / args.pixel)):
            if 0 <= row < height and 0 <= column < width:
                pixels[row][column] = (40, 60, 110)
for row in range(height):
    for column in range(width):
        excess = overflow[row][column]
        if excess:
            share = min(excess, 12) / 12
            pixels[row][column] = (255, int(230 * (1 - share)), 0)

# PNG, north up
raw = b"".join(b"\x00" + bytes(v for pixel in pixels[row] for v in pixel) for row in reversed(range(height)))
def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
with open(args.out, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    out.write(chunk(b"IEND", b""))
