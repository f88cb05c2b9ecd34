#!/usr/bin/env python3
import argparse
import math
import re
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from channels import NOT_LOGIC_MASTER, NOT_LOGIC_NAME, read_spine, unescape  # noqa: E402
from check_floorplan import read_lef_sizes  # noqa: E402

PLACED = re.compile(r"^(\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*)(-?\d+)(\s+)(-?\d+)(\s*\).*)$")
ROW = re.compile(r"^(ROW\s+\S+\s+\S+\s+)(-?\d+)(\s+-?\d+\s+\S+\s+DO\s+)(\d+)(\s+BY\s+\d+\s+STEP\s+)(\d+)(.*)$")
DIEAREA = re.compile(r"^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")

# The wide arm moves by whole row sites (0.054 um) and M5 tracks (0.048 um),
# so that the moved rows and partitions stay on their grids.
SHIFT_GRID_UM = 0.432


# DEF READER
# Header and components only. The checks stop reading at the end of the
# components, so the derived files end there too.
def read_top(path):
    header = []
    components = []
    scale = None
    section = "header"
    with open(path, errors="replace") as lines:
        for line in lines:
            line = line.rstrip("\n")
            if section == "header":
                if line.startswith("UNITS DISTANCE MICRONS"):
                    scale = int(line.split()[3])
                if line.startswith("COMPONENTS"):
                    section = "components"
                    continue
                header.append(line)
            elif line.startswith("END COMPONENTS"):
                section = "done"
                break
            else:
                components.append(line)
    if scale is None or section != "done" or not components:
        raise ValueError(f"{path}: no units or no complete components section")
    return header, components, scale


def write_top(path, header, components):
    with open(path, "w") as out:
        out.write("\n".join(header) + "\n")
        out.write(f"COMPONENTS {len(components)} ;\n")
        out.write("\n".join(components) + "\n")
        out.write("END COMPONENTS\nEND DESIGN\n")


def place(line):
    match = PLACED.match(line)
    if not match:
        return None
    return match.group(2), match.group(3), int(match.group(4)), int(match.group(6))


def move(line, dx):
    match = PLACED.match(line)
    return match.group(1) + str(int(match.group(4)) + dx) + match.group(5) + match.group(6) + match.group(7)


def die_of(header):
    for line in header:
        match = DIEAREA.match(line)
        if match:
            return [int(value) for value in match.groups()]
    raise ValueError("no DIEAREA")


def column_boxes(components, names, sizes):
    boxes = {}
    for line in components:
        placed = place(line)
        if placed and unescape(placed[0]) in names:
            name, master, x, y = placed
            boxes[unescape(name)] = (x, y, master)
    missing = sorted(set(names) - set(boxes))
    if missing:
        raise ValueError(f"partitions not found: {missing}")
    return boxes


# EMPTY VERTICAL ARM
# Everything from the east column's west edge on moves east, the die widens
# by as much, and every logic cell left over the widened gap is removed.
def empty_arm(header, components, scale, sizes, arm, width_um):
    west = column_boxes(components, set(map(unescape, arm["low"])), sizes)
    east = column_boxes(components, set(map(unescape, arm["high"])), sizes)
    west_edge = max(x + round(sizes[master][0] * scale) for x, y, master in west.values())
    cut = min(x for x, y, master in east.values())
    grid = round(SHIFT_GRID_UM * scale)
    shift = math.ceil((width_um * scale - (cut - west_edge)) / grid) * grid

    new_header = []
    for line in header:
        die = DIEAREA.match(line)
        row = ROW.match(line)
        if die:
            x0, y0, x1, y1 = [int(value) for value in die.groups()]
            line = f"DIEAREA ( {x0} {y0} ) ( {x1 + shift} {y1} ) ;"
        elif row:
            x, count, step = int(row.group(2)), int(row.group(4)), int(row.group(6))
            if x >= cut:
                x += shift
            elif x + count * step > cut:
                count += shift // step
            line = (row.group(1) + str(x) + row.group(3) + str(count) + row.group(5) + row.group(6)
                    + row.group(7))
        new_header.append(line)

    gap = (west_edge, cut + shift)
    kept = []
    removed = 0
    removed_area = 0.0
    for line in components:
        placed = place(line)
        if placed is None:
            kept.append(line)
            continue
        name, master, x, y = placed
        if x >= cut:
            kept.append(move(line, shift))
            continue
        logic = (sizes.get(master + ":class") == "CORE" and not NOT_LOGIC_MASTER.match(master)
                 and not NOT_LOGIC_NAME.match(unescape(name)))
        if logic and x < gap[1] and x + round(sizes[master][0] * scale) > gap[0]:
            removed += 1
            removed_area += sizes[master][0] * sizes[master][1]
            continue
        kept.append(line)
    print(f"empty arm: east column and everything east of x = {cut / scale:.3f} um moved "
          f"{shift / scale:.3f} um east, gap {(cut + shift - west_edge) / scale:.3f} um, "
          f"die {die_of(new_header)[2] / scale:.3f} um wide, "
          f"{removed} logic cells ({removed_area:.1f} um2) removed from the gap")
    return new_header, kept


# WIDE EAST CHANNEL
# Only the east column's partitions move west, so that the channel along the
# east die edge grows to the width asked for.
def wide_channel(header, components, scale, sizes, arm, width_um):
    east = column_boxes(components, set(map(unescape, arm["high"])), sizes)
    die = die_of(header)
    east_edge = max(x + round(sizes[master][0] * scale) for x, y, master in east.values())
    shift = round(width_um * scale) - (die[2] - east_edge)
    moved = [move(line, -shift) if place(line) and unescape(place(line)[0]) in east else line
             for line in components]
    print(f"wide channel: {', '.join(sorted(east))} moved {shift / scale:.3f} um west, "
          f"{width_um:.3f} um to the east die edge")
    return header, moved


def main():
    parser = argparse.ArgumentParser(description="Derives the bad inputs of the channel check from a routed top.")
    parser.add_argument("--def", dest="def_path", required=True, help="the routed top's DEF")
    parser.add_argument("--lef", required=True, nargs="+", help="folders of the kit's and the partitions' LEF files")
    parser.add_argument("--floorplan", required=True, help="the top's floorplan targets with the [spine] table")
    parser.add_argument("--out", required=True, help="folder for empty_arm.def and wide_channel.def")
    parser.add_argument("--arm-width", type=float, default=44.0, help="least width of the empty vertical arm, um")
    parser.add_argument("--channel-width", type=float, default=12.5, help="width of the east channel, um")
    args = parser.parse_args()

    try:
        spine = read_spine(tomllib.loads(Path(args.floorplan).read_text()))
        arms = [arm for arm in (spine or {}).get("arms", []) if arm["axis"] == "x"]
        if not arms:
            raise ValueError(f"{args.floorplan} declares no arm between west and east columns")
        sizes = read_lef_sizes(args.lef)
        header, components, scale = read_top(args.def_path)
        Path(args.out).mkdir(parents=True, exist_ok=True)
        write_top(Path(args.out) / "empty_arm.def",
                  *empty_arm(header, components, scale, sizes, arms[0], args.arm_width))
        write_top(Path(args.out) / "wide_channel.def",
                  *wide_channel(header, components, scale, sizes, arms[0], args.channel_width))
    except (OSError, ValueError, KeyError) as error:
        print(f"bad inputs not made: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
