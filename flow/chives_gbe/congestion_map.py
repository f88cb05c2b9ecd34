#!/usr/bin/env python3
"""Draws where the global route overflows, over the partitions and SRAMs."""
import argparse
import re
import struct
import zlib

FREE = (20, 60, 30)
BLOCK = (70, 70, 90)
OVERFLOW = (255, 40, 20)


def png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="congestion report of the global route")
    parser.add_argument("--blocks", required=True, help="lines of name x1 y1 x2 y2 in um, the die first")
    parser.add_argument("--scale", type=float, default=0.5, help="um per pixel")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    boxes = [line.split() for line in open(args.blocks) if line.strip()]
    die = [float(value) for value in boxes[0][1:]]
    blocks = [[float(value) for value in box[1:]] for box in boxes[1:]]
    width = int(die[2] / args.scale) + 1
    height = int(die[3] / args.scale) + 1

    pixels = bytearray(width * height * 3)

    def paint(x1, y1, x2, y2, rgb):
        for row in range(max(0, int(y1 / args.scale)), min(height, int(y2 / args.scale) + 1)):
            for column in range(max(0, int(x1 / args.scale)), min(width, int(x2 / args.scale) + 1)):
                offset = ((height - 1 - row) * width + column) * 3
                pixels[offset:offset + 3] = bytes(rgb)

    paint(0, 0, die[2], die[3], FREE)
    for x1, y1, x2, y2 in blocks:
        paint(x1, y1, x2, y2, BLOCK)

    # Each overflowing gcell edge is drawn 2 um wide, so that single ones show.
    text = open(args.report).read()
    edges = re.findall(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text)
    for x1, y1, x2, y2 in edges:
        x = (float(x1) + float(x2)) / 2
        y = (float(y1) + float(y2)) / 2
        paint(x - 1, y - 1, x + 1, y + 1, OVERFLOW)
    png(args.out, width, height, pixels)
    print(f"{len(edges)} overflowing gcell edges drawn")


if __name__ == "__main__":
    main()
