#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from channels import judge_channels, read_spine, union_area, unescape  # noqa: E402
from check_floorplan import DEF_ORIENTATIONS, read_lef_sizes, read_settings  # noqa: E402

FILL = re.compile(r"^(FILLER|DECAP)")
TAP = re.compile(r"^TAPCELL")
SLVT = re.compile(r"_ASAP7_75t_SL$")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")


class Unreadable(Exception):
    pass


# DEF READER
# Only the header and the components are needed, so the file is read up to
# the end of its components and the nets are never parsed.
def read_placement(path):
    design = {"rows": [], "components": {}}
    scale = None
    in_components = False
    statement = ""
    with open(path, errors="replace") as lines:
        for line in lines:
            if in_components:
                if line.startswith("END COMPONENTS"):
                    break
                statement += line
                if ";" not in line:
                    continue
                words = statement.split()
                placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
                if len(words) < 3 or words[0] != "-":
                    raise Unreadable(f"component not understood: {statement.strip()[:80]}")
                location = None
                if placed:
                    location = (int(placed.group(2)) / scale, int(placed.group(3)) / scale,
                                DEF_ORIENTATIONS.get(placed.group(4), placed.group(4)))
                design["components"][words[1]] = (words[2], location)
                statement = ""
                continue
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(numbers) != 4 or scale is None:
                    raise Unreadable(f"die area not understood: {line.strip()}")
                design["die"] = [value / scale for value in numbers]
            elif line.startswith("ROW "):
                match = re.match(r"ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", line)
                if not match:
                    raise Unreadable(f"row not understood: {line.strip()}")
                site, x, y, count_x, count_y, step_x, step_y = match.groups()
                design["rows"].append((site, int(count_x) * int(count_y)))
            elif line.startswith("COMPONENTS"):
                in_components = True
    if scale is None or "die" not in design or not design["components"]:
        raise Unreadable("no units, die area or components")
    if in_components and not line.startswith("END COMPONENTS"):
        raise Unreadable("the components end early")
    return design


# GEOMETRY
def clip(box, core):
    return (max(box[0], core[0]), max(box[1], core[1]), min(box[2], core[2]), min(box[3], core[3]))


def block_boxes(design, sizes):
    boxes = {}
    for name, (master, location) in design["components"].items():
        if sizes.get(master + ":class") != "BLOCK":
            continue
        if location is None:
            raise Unreadable(f"macro {name} is not placed")
        width, height = sizes[master]
        x, y, orientation = location
        if orientation in ("R90", "R270", "MXR90", "MYR90"):
            width, height = height, width
        boxes[name] = (master, x, y, x + width, y + height)
    return boxes


# CHECKS
class Report:
    def __init__(self, level):
        self.level = level
        self.failed = 0

    def item(self, verdict, what, detail):
        print(f"{verdict:4}  {self.level} {what}: {detail}")
        if verdict == "FAIL":
            self.failed += 1


def check_utilization(design, sizes, settings, core, args, report):
    cell_area = 0.0
    tap_area = 0.0
    for name, (master, location) in design["components"].items():
        if master not in sizes:
            raise Unreadable(f"no LEF size for {master} ({name})")
        if sizes.get(master + ":class") != "CORE" or FILL.match(master):
            continue
        width, height = sizes[master]
        if TAP.match(master):
            tap_area += width * height
        else:
            cell_area += width * height
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", "0"))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "0"))
    blocked = [clip((left - halo_x, bottom - halo_y, right + halo_x, top + halo_y), core)
               for master, left, bottom, right, top in block_boxes(design, sizes).values()]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    free_area = core_area - union_area(blocked)
    row_area = 0.0
    for site, count in design["rows"]:
        if "site:" + site not in sizes:
            raise Unreadable(f"no LEF size for site {site}")
        site_width, site_height = sizes["site:" + site]
        row_area += count * site_width * site_height
    if free_area <= 0:
        raise Unreadable("no free core area")
    utilization = (cell_area + tap_area) / free_area
    detail = (f"{cell_area:.0f} um2 of cells and {tap_area:.0f} of taps over {free_area:.0f} um2 "
              f"(core {core_area:.0f} less {len(blocked)} macros with a {halo_x} x {halo_y} um halo) "
              f"= {100 * utilization:.1f}%, {100 * (cell_area + tap_area) / row_area:.1f}% of the {row_area:.0f} um2 of rows")
    if args.utilization is None:
        report.item("INFO", "utilization", detail + ", no target")
    else:
        passed = utilization >= args.utilization
        report.item("PASS" if passed else "FAIL", "utilization",
                    detail + f", target at least {100 * args.utilization:.0f}%")


def check_slvt(design, args, report):
    counts = {}
    total = 0
    for name, (master, location) in design["components"].items():
        if FILL.match(master) or TAP.match(master):
            continue
        suffix = VT_SUFFIX.search(master)
        if not suffix:
            continue
        counts[suffix.group(1)] = counts.get(suffix.group(1), 0) + 1
        total += 1
    if not total:
        raise Unreadable("no standard cell with a Vt in its name")
    share = counts.get("SL", 0) / total
    mix = ", ".join(f"{vt} {counts[vt]}" for vt in sorted(counts))
    report.item("PASS" if share <= args.slvt_max else "FAIL", "SLVT share",
                f"{counts.get('SL', 0)} of {total} cells = {100 * share:.2f}% ({mix}; fill and taps left out), "
                f"at most {100 * args.slvt_max:.0f}%")


def check_channels(design, sizes, args, report):
    blocks = {unescape(name): box[1:] for name, box in block_boxes(design, sizes).items()}
    partitions = {unescape(name): box[1:] for name, box in block_boxes(design, sizes).items()
                  if box[0] in args.channel_masters}
    if not partitions:
        raise Unreadable(f"no instance of {args.channel_masters}")
    spine = None
    if args.floorplan:
        try:
            spine = read_spine(tomllib.loads(Path(args.floorplan).read_text()))
        except tomllib.TOMLDecodeError as error:
            raise Unreadable(f"{args.floorplan}: {error}")
    cells = [(name, master, *(location[:2] if location else (None, None)))
             for name, (master, location) in design["components"].items()]
    for verdict, what, detail in judge_channels(blocks, partitions, design["die"], cells, sizes,
                                                spine, args.channel_max):
        report.item(verdict, what, detail)


# "About 1.2:1" is read as within 5% of the ratio, width over height.
def check_aspect(design, args, report):
    die = design["die"]
    width = die[2] - die[0]
    height = die[3] - die[1]
    ratio = width / height
    low = args.aspect * (1 - args.aspect_tolerance)
    high = args.aspect * (1 + args.aspect_tolerance)
    report.item("PASS" if low <= ratio <= high else "FAIL", "outline",
                f"{width:.3f} x {height:.3f} um = {ratio:.3f}:1, about {args.aspect}:1 ({low:.3f} to {high:.3f})")


def main():
    parser = argparse.ArgumentParser(description="Holds a routed level to the utilization, Vt mix, channel and outline targets.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True, nargs="+", help="folders of the kit's and the partitions' LEF files")
    parser.add_argument("--config", required=True, help="the level's flow settings, for the core and the macro halo")
    parser.add_argument("--utilization", type=float, help="least utilization, as a fraction")
    parser.add_argument("--slvt-max", type=float, required=True, help="largest share of SLVT cells, as a fraction")
    parser.add_argument("--channel-masters", nargs="*", default=[])
    parser.add_argument("--channel-max", type=float)
    parser.add_argument("--floorplan", help="the level's floorplan targets, whose [spine] table declares the arms")
    parser.add_argument("--aspect", type=float, help="die width over height")
    parser.add_argument("--aspect-tolerance", type=float, default=0.05)
    args = parser.parse_args()

    report = Report(args.level)
    try:
        for folder in args.lef:
            if not Path(folder).is_dir() or not list(Path(folder).glob("*.lef")):
                raise Unreadable(f"no LEF in {folder}")
        sizes = read_lef_sizes(args.lef)
        design = read_placement(args.def_path)
        settings = read_settings(args.config)
        try:
            core = [float(value) for value in settings.get("CORE_AREA", "").split()]
        except ValueError:
            core = []
        # The top's core is its die, which its settings compute.
        core = core if len(core) == 4 else design["die"]
        check_utilization(design, sizes, settings, core, args, report)
        check_slvt(design, args, report)
        if args.channel_masters:
            if args.channel_max is None:
                raise Unreadable("channels named without a limit")
            check_channels(design, sizes, args, report)
        if args.aspect:
            check_aspect(design, args, report)
    except (Unreadable, OSError, KeyError, ValueError) as error:
        print(f"FAIL  {args.level} could not be read: {error}")
        return 1
    print(f"targets check {args.level}: {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
