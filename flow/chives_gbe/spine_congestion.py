#!/usr/bin/env python3
"""Counts the global routes that cross the spine between the slice columns."""
import argparse
import re
from collections import defaultdict


def layer_pitches(tech_lef):
    pitches = {}
    directions = {}
    layer = None
    for line in open(tech_lef):
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2:
            layer = words[1]
        elif words[0] == "END" and len(words) == 2 and words[1] == layer:
            layer = None
        elif layer and re.match(r"PITCH [\d.]+( [\d.]+)? ;", " ".join(words)):
            pitches.setdefault(layer, [float(value) for value in words[1:-1]])
        elif layer and words[0] == "DIRECTION":
            directions.setdefault(layer, words[1])
    return pitches, directions


def crossings(guide_file, cut_x, low_y, high_y):
    """Nets whose guide on a layer spans the cut inside the spine, per layer."""
    nets = defaultdict(set)
    net = None
    for line in open(guide_file):
        words = line.split()
        if len(words) == 1 and words[0] not in "()":
            net = words[0]
        elif len(words) == 5:
            x1, y1, x2, y2 = (float(value) for value in words[:4])
            if x1 < cut_x < x2 and y1 < high_y and y2 > low_y:
                nets[words[4]].add(net)
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--guide", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--dbu", type=int, default=4000)
    parser.add_argument("--cut", type=float, required=True, help="x of the cut in um")
    parser.add_argument("--low", type=float, required=True, help="bottom of the spine in um")
    parser.add_argument("--high", type=float, required=True, help="top of the spine in um")
    args = parser.parse_args()

    pitches, directions = layer_pitches(args.tech_lef)
    nets = crossings(args.guide, args.cut * args.dbu, args.low * args.dbu, args.high * args.dbu)
    height = args.high - args.low
    total = set()
    print(f"Spine cut at x = {args.cut} um, y = {args.low} to {args.high} um")
    print(f"{'layer':6} {'nets':>6} {'tracks':>7} {'use':>6}")
    for layer in sorted(nets, key=lambda name: int(re.sub(r"\D", "", name) or 0)):
        # A layer with two pitches gives x first, y second; rows run along y.
        tracks = int(height / pitches[layer][-1]) if directions.get(layer) == "HORIZONTAL" else 0
        use = f"{100 * len(nets[layer]) / tracks:5.1f}%" if tracks else "     -"
        print(f"{layer:6} {len(nets[layer]):6d} {tracks:7d} {use}")
        total |= nets[layer]
    print(f"{'all':6} {len(total):6d}")


if __name__ == "__main__":
    main()
