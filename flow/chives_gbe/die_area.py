#!/usr/bin/env python3
"""Prints the top's die as "0 0 WIDTH HEIGHT" from the partitions' outlines."""
import argparse
import math

SITE = 0.054      # placement site width
ROW = 0.27        # row height
STEP = 0.048      # M5 pitch, on which the partition corners lie


def outline(lef, master):
    inside = False
    for line in open(lef):
        words = line.split()
        if words[:2] == ["MACRO", master]:
            inside = True
        elif inside and words[:1] == ["SIZE"]:
            return float(words[1]), float(words[3])
    raise SystemExit(f"{lef}: no outline of {master}")


def floor_to(value, step):
    return math.floor(value / step + 1e-6) * step


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--hash-lef", required=True)
    parser.add_argument("--slice-lef", required=True)
    parser.add_argument("--channel", type=float, default=12.0)
    parser.add_argument("--hash-inset", type=float, default=0.0, help="gap between the west edge and the hash strip in um")
    parser.add_argument("--spine", type=float, required=True, help="least height of the horizontal arm in um")
    parser.add_argument("--aspect", type=float, required=True, help="die width over height")
    args = parser.parse_args()

    hash_width, hash_height = outline(args.hash_lef, "gbe_hash")
    slice_width, slice_height = outline(args.slice_lef, "gbe_slice")

    # Two slices and the horizontal arm, or the hash strip where that is
    # taller.
    height = max(hash_height, 2 * slice_height + args.spine)
    height = math.ceil(height / ROW - 1e-6) * ROW

    # Hash strip, west column, vertical arm, east column and the channel
    # along the east edge. The width is what the ratio asks at that height,
    # and the vertical arm takes what the other parts leave. Both columns
    # are rounded west as the macro placement does.
    west = floor_to(args.hash_inset + hash_width + args.channel, STEP)
    east = floor_to(args.aspect * height - args.channel - slice_width, STEP)
    if east < west + slice_width:
        raise SystemExit(f"a ratio of {args.aspect} leaves no vertical arm at {height:.3f} um")
    width = floor_to(east + slice_width + args.channel, SITE)
    print(f"0 0 {width:.3f} {height:.3f}")


if __name__ == "__main__":
    main()
