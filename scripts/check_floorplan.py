#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from channels import judge_channels, read_spine, unescape  # noqa: E402

DEF_ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX",
                    "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


# READERS

def read_lef_sizes(folders):
    sizes = {}
    for path in [path for folder in folders for path in sorted(Path(folder).glob("*.lef"))]:
        master = None
        for line in path.read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif len(words) >= 2 and words[0] == "SITE":
                master = "site:" + words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
            elif master and len(words) >= 2 and words[0] == "CLASS":
                sizes[master + ":class"] = words[1]
    return sizes


def statements(text, section):
    match = re.search(rf"^{section}\b.*?;(.*?)^END {section}", text, re.M | re.S)
    if not match:
        return []
    return [item.strip() for item in match.group(1).split(";") if item.strip().startswith("-")]


def read_def(path):
    text = Path(path).read_text()
    design = {}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    scale = float(units.group(1))
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = [float(value) / scale for value in die.groups()]

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        rows.append((site, float(x) / scale, float(y) / scale, int(count_x), int(count_y), float(step_x) / scale))
    design["rows"] = rows

    components = {}
    for item in statements(text, "COMPONENTS"):
        words = item.split()
        placed = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", item)
        if not placed:
            components[words[1]] = (words[2], None, None, None)
            continue
        orientation = DEF_ORIENTATIONS.get(placed.group(4), placed.group(4))
        components[words[1]] = (words[2], float(placed.group(2)) / scale, float(placed.group(3)) / scale, orientation)
    design["components"] = components

    pins = {}
    for item in statements(text, "PINS"):
        name = item.split()[1]
        net = re.search(r"\+\s+NET\s+(\S+)", item).group(1)
        use = re.search(r"\+\s+USE\s+(\S+)", item)
        layers = re.findall(r"LAYER\s+(\S+)", item)
        placed = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        location = (float(placed.group(2)) / scale, float(placed.group(3)) / scale) if placed else None
        pins[name] = {"net": net, "use": use.group(1) if use else "SIGNAL", "layers": layers, "at": location}
    design["pins"] = pins

    nets = {}
    for item in statements(text, "NETS"):
        name = item.split()[1]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item)
    design["nets"] = nets

    design["blockages"] = []
    for item in statements(text, "BLOCKAGES"):
        layer = re.search(r"LAYER\s+(\S+)", item)
        for box in re.findall(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item):
            design["blockages"].append((layer.group(1) if layer else None, *[float(value) / scale for value in box]))

    design["special_layers"] = set()
    for item in statements(text, "SPECIALNETS"):
        design["special_layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(M\d)", item))
    return design


def read_settings(config_path):
    settings = {}
    paths = [Path(config_path), Path(config_path).parent.parent / "common" / "config.mk"]
    if "include" not in Path(config_path).read_text():
        paths = paths[:1]
    for path in paths:
        for line in path.read_text().splitlines():
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)$", line)
            if match and match.group(1) not in settings:
                settings[match.group(1)] = match.group(2).strip()
    return settings


def matches(name, pattern):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


def repeater_inversion(master):
    if re.match(r"(BUFx|HB\d)", master):
        return 0
    if re.match(r"INVx", master):
        return 1
    return None


# CHECKS

class Report:
    def __init__(self):
        self.failed = 0

    def item(self, passed, what, detail=""):
        print(f"{'PASS' if passed else 'FAIL'}  {what}{': ' + detail if detail else ''}")
        if not passed:
            self.failed += 1


def macro_boxes(design, sizes):
    boxes = {}
    for name, (master, x, y, orientation) in design["components"].items():
        if sizes.get(master + ":class") != "BLOCK":
            continue
        width, height = sizes[master]
        if orientation in ("R90", "R270", "MXR90", "MYR90"):
            width, height = height, width
        boxes[name] = (master, orientation, x, y, x + width, y + height)
    return boxes


def check_outline(design, targets, report):
    x0, y0, x1, y1 = design["die"]
    width, height = targets["outline"]["width_um"], targets["outline"]["height_um"]
    report.item(abs((x1 - x0) - width) < 0.01 and abs((y1 - y0) - height) < 0.01,
                "outline", f"{x1 - x0:.3f} x {y1 - y0:.3f} um, target {width} x {height}")


def check_utilization(design, sizes, targets, report, routed=False):
    row_area = 0.0
    for site, x, y, count_x, count_y, step_x in design["rows"]:
        site_width, site_height = sizes["site:" + site]
        row_area += count_x * count_y * step_x * site_height
    cell_area = 0.0
    for name, (master, *_rest) in design["components"].items():
        if sizes.get(master + ":class") in ("CORE",) and master in sizes:
            width, height = sizes[master]
            cell_area += width * height
    utilization = cell_area / row_area if row_area else 0.0
    limits = targets["utilization"]
    detail = (f"{cell_area:.0f} um2 of cells over {row_area:.0f} um2 of rows = {utilization:.3f}, "
              f"allowed {limits['min']} to {limits['max']}")
    # The target holds at RTL freeze, on the placed design. A routed design
    # also carries the clock tree and the repairs after it, so its figure is
    # printed and not judged.
    if routed:
        print(f"SKIP  utilization: {detail}; not judged on a routed design")
        return
    report.item(limits["min"] <= utilization <= limits["max"], "utilization", detail)


def check_macros(design, sizes, targets, report):
    boxes = macro_boxes(design, sizes)
    core = targets["outline"]["core_um"]
    for rule in targets.get("macro", []):
        chosen = {name: box for name, box in boxes.items()
                  if box[0] == rule["master"] and matches(unescape(name), rule["name"])}
        report.item(len(chosen) == rule["count"], f"macros {rule['name']} ({rule['master']})",
                    f"{len(chosen)} found, {rule['count']} expected")
        for name, (master, orientation, x0, y0, x1, y1) in sorted(chosen.items()):
            faults = []
            if orientation != rule["orientation"]:
                faults.append(f"orientation {orientation}, not {rule['orientation']}")
            for edge in rule.get("against", []):
                gap = {"west": x0 - core[0], "south": y0 - core[1],
                       "east": core[2] - x1, "north": core[3] - y1}[edge]
                if gap > rule.get("within_um", 0.1):
                    faults.append(f"{gap:.2f} um off the {edge} core edge")
            if "side" in rule:
                middle = (core[0] + core[2]) / 2
                centre = (x0 + x1) / 2
                if (rule["side"] == "west") != (centre < middle):
                    faults.append(f"not in the {rule['side']} half")
            if "centred_um" in rule:
                offset = (x0 + x1) / 2 - (core[0] + core[2]) / 2
                if abs(offset) > rule["centred_um"]:
                    faults.append(f"{offset:.1f} um off the middle")
            report.item(not faults, f"macro {unescape(name)}",
                        "; ".join(faults) or f"{orientation} at ({x0:.2f}, {y0:.2f})")


def check_channels(design, sizes, targets, report):
    rule = targets["channels"]
    blocks = {unescape(name): box[2:] for name, box in macro_boxes(design, sizes).items()}
    partitions = {unescape(name): box[2:] for name, box in macro_boxes(design, sizes).items()
                  if box[0] in rule["masters"]}
    boxes = [box for box in macro_boxes(design, sizes).values() if box[0] in rule["masters"]]
    if not partitions:
        report.item(False, "channels", f"no instance of {rule['masters']}")
        return
    try:
        spine = read_spine(targets)
    except ValueError as error:
        report.item(False, "spine", f"cannot be read: {error}")
        spine = None
    cells = [(name, master, x, y) for name, (master, x, y, orientation) in design["components"].items()]
    for verdict, what, detail in judge_channels(blocks, partitions, design["die"], cells, sizes,
                                                spine, rule["max_um"]):
        if verdict == "INFO":
            print(f"INFO  {what}: {detail}")
        else:
            report.item(verdict == "PASS", what, detail)

    inset = rule["blockage_inset_um"]
    for layer in rule["blocked_layers"]:
        bare = []
        for master, orientation, left, bottom, right, top in boxes:
            covered = any(blocked == layer and bx0 <= left + inset + 1e-3 and by0 <= bottom + inset + 1e-3
                          and bx1 >= right - inset - 1e-3 and by1 >= top - inset - 1e-3
                          for blocked, bx0, by0, bx1, by1 in design["blockages"])
            if not covered:
                bare.append(f"{master} at ({left:.2f}, {bottom:.2f})")
        report.item(not bare, f"{layer} blocked over the partitions", f"{len(boxes) - len(bare)} of {len(boxes)}"
                    + (f"; open over {bare[:2]}" if bare else ""))


def check_keepouts(design, sizes, targets, report):
    halo = targets["keepout"]["macro_halo_um"]
    boxes = list(macro_boxes(design, sizes).values())
    intruders = []
    for name, (master, x, y, orientation) in design["components"].items():
        if x is None or sizes.get(master + ":class") == "BLOCK" or master not in sizes:
            continue
        width, height = sizes[master]
        for _master, _orientation, x0, y0, x1, y1 in boxes:
            if x < x1 + halo - 1e-3 and x + width > x0 - halo + 1e-3 and y < y1 + halo - 1e-3 and y + height > y0 - halo + 1e-3:
                intruders.append(unescape(name))
                break
    report.item(not intruders, f"keep-out of {halo} um around macros",
                f"{len(intruders)} cells inside" + (f", such as {intruders[:3]}" if intruders else ""))


def check_pins(design, targets, report):
    x0, y0, x1, y1 = design["die"]
    signal_pins = {unescape(name): pin for name, pin in design["pins"].items() if pin["use"] == "SIGNAL"}
    claimed = set()
    for rule in targets.get("pins", []):
        names = [name for name in signal_pins if any(matches(name, pattern) for pattern in rule["ports"])]
        claimed.update(names)
        faults = []
        for name in names:
            pin = signal_pins[name]
            if pin["at"] is None:
                faults.append(f"{name} unplaced")
                continue
            x, y = pin["at"]
            on_edge = {"west": abs(x - x0) < 0.5, "east": abs(x - x1) < 0.5,
                       "south": abs(y - y0) < 0.5, "north": abs(y - y1) < 0.5}[rule["edge"]]
            along = y if rule["edge"] in ("west", "east") else x
            low, high = rule.get("span_um", [-1e9, 1e9])
            if not on_edge:
                faults.append(f"{name} not on the {rule['edge']} edge")
            elif not low <= along <= high:
                faults.append(f"{name} at {along:.2f} um, outside {low} to {high}")
            if set(pin["layers"]) - set(rule.get("layers", LAYER_ORDER)):
                faults.append(f"{name} on {pin['layers']}")
        if rule.get("ordered") and not faults:
            def bit_order(name):
                bit = re.search(r"\[(\d+)\]$", name)
                return (name.split("[")[0], int(bit.group(1)) if bit else -1)
            names = sorted(names, key=bit_order)
            along = [signal_pins[name]["at"][1 if rule["edge"] in ("west", "east") else 0] for name in names]
            if along != sorted(along):
                faults.append("not in the order listed")
        report.item(bool(names) and not faults, f"pins {' '.join(rule['ports'])} on the {rule['edge']} edge",
                    f"{len(names)} pins" + (f"; {faults[:3]}" if faults else ""))
    stray = sorted(set(signal_pins) - claimed)
    report.item(not stray, "every signal pin has a rule", f"{len(stray)} without" + (f": {stray[:5]}" if stray else ""))


def check_layers(design, settings, targets, report):
    limit = targets["layers"]["max_routing"]
    supply = targets["layers"]["supply_pins"]
    report.item(settings.get("MAX_ROUTING_LAYER") == limit, "flow routing layers",
                f"MIN_ROUTING_LAYER {settings.get('MIN_ROUTING_LAYER')}, MAX_ROUTING_LAYER {settings.get('MAX_ROUTING_LAYER')}, limit {limit}")
    highest = LAYER_ORDER.index(limit)
    high_pins = [name for name, pin in design["pins"].items() if pin["use"] == "SIGNAL"
                 and any(LAYER_ORDER.index(layer) > highest for layer in pin["layers"] if layer in LAYER_ORDER)]
    report.item(not high_pins, f"pins on {limit} or below", f"{len(high_pins)} above")
    supply_layers = {layer for pin in design["pins"].values() if pin["use"] in ("POWER", "GROUND") for layer in pin["layers"]}
    # A top's grid leaves pin shapes on its lower layers too, so only its
    # highest supply layer is held to the target there.
    if targets["layers"].get("supply_pins_highest_only") and supply_layers:
        passed = max(supply_layers, key=LAYER_ORDER.index) == supply
    else:
        passed = supply_layers == {supply}
    report.item(passed, "supply pins", f"on {sorted(supply_layers) or 'no layer'}, target {supply}")
    grid_top = LAYER_ORDER.index(targets["layers"].get("max_supply", limit))
    grid_high = [layer for layer in design["special_layers"] if LAYER_ORDER.index(layer) > grid_top]
    report.item(not grid_high, "power grid layers", f"{sorted(design['special_layers'])}")


def check_scan(design, targets, report):
    rule = targets["scan"]
    components = design["components"]
    pins_of = defaultdict(dict)
    nets_of_pin = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                nets_of_pin[unescape(pin)] = net
            else:
                pins_of[inst][pin] = net
    loads = defaultdict(list)
    for inst, pins in pins_of.items():
        for pin, net in pins.items():
            loads[net].append((inst, pin))
    scan_flops = {name for name, (master, *_rest) in components.items() if re.match(r"SDF[HL]x", master)}
    repeaters = {name: repeater_inversion(master) for name, (master, *_rest) in components.items()
                 if repeater_inversion(master) is not None}
    driver = {}
    for inst, pins in pins_of.items():
        for pin in ("Y", "QN"):
            if pin in pins:
                driver[pins[pin]] = inst

    # Nets that a net reaches through buffers and inverters, with the number
    # of inversions on the way.
    def fanout(net):
        reached = {net: 0}
        frontier = [net]
        while frontier:
            current = frontier.pop()
            for inst, pin in loads[current]:
                if inst in repeaters and pin == "A" and "Y" in pins_of[inst]:
                    following = pins_of[inst]["Y"]
                    if following not in reached:
                        reached[following] = (reached[current] + repeaters[inst]) % 2
                        frontier.append(following)
        return reached

    visited = set()
    lengths = []
    faults = []
    numbers = rule["chains"] if isinstance(rule["chains"], list) else list(range(rule["chains"]))
    for chain in numbers:
        end_nets = set()
        net = nets_of_pin.get(f"scan_out[{chain}]")
        while net is not None:
            end_nets.add(net)
            net = pins_of[driver[net]].get("A") if driver.get(net) in repeaters else None
        net = nets_of_pin.get(f"scan_in[{chain}]")
        length = 0
        last = None
        ended = False
        while net is not None:
            reached = fanout(net)
            if end_nets & set(reached):
                ended = True
                break
            nexts = [inst for each in reached for inst, pin in loads[each] if pin == "SI" and inst in scan_flops]
            if len(nexts) != 1:
                faults.append(f"chain {chain} breaks after {length} flops ({len(nexts)} next)")
                break
            flop = nexts[0]
            if flop in visited:
                faults.append(f"chain {chain} loops at {unescape(flop)}")
                break
            visited.add(flop)
            length += 1
            last = flop
            net = pins_of[flop].get("QN")
        if not ended and not faults:
            faults.append(f"chain {chain} does not reach scan_out[{chain}]")
        lengths.append(length)
        if last and re.search(rule.get("forbidden_last", r"$^"), unescape(last)):
            faults.append(f"chain {chain} ends on {unescape(last)}")
    missing = len(scan_flops - visited)
    report.item(not faults and missing == 0, f"scan chains ({len(numbers)})",
                f"lengths {lengths}, {missing} scan flops outside the chains" + (f"; {faults[:3]}" if faults else ""))
    balanced = [length for chain, length in zip(numbers, lengths) if chain in rule.get("balanced", numbers)]
    spread = max(balanced) - min(balanced) if balanced else 0
    report.item(spread <= rule["max_imbalance"], "scan balance", f"longest minus shortest {spread}")
    plain_flops = [name for name, (master, *_rest) in components.items() if re.match(r"DFF", master)]
    report.item(not plain_flops, "every flop is a scan flop", f"{len(plain_flops)} plain flops")

    enable = fanout(nets_of_pin.get("scan_en"))
    enable_nets = {net for net, inverted in enable.items() if not inverted}
    loose = [name for name in scan_flops if pins_of[name].get("SE") not in enable_nets]
    gates = [name for name, (master, *_rest) in components.items() if master.startswith("ICG")]
    loose_gates = [name for name in gates if pins_of[name].get("SE") not in enable_nets]
    report.item(not loose and not loose_gates, "scan enable",
                f"{len(loose)} scan flops and {len(loose_gates)} of {len(gates)} clock gates off scan_en")


def main():
    parser = argparse.ArgumentParser(description="Holds a placed partition or top and its flow settings to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True, nargs="+", help="folders of the kit's and the partitions' LEF files")
    parser.add_argument("--config", required=True, help="the level's flow settings")
    parser.add_argument("--targets", required=True)
    parser.add_argument("--routed", action="store_true", help="the DEF is routed: utilization is printed, not judged")
    args = parser.parse_args()

    targets = tomllib.loads(Path(args.targets).read_text())
    sizes = read_lef_sizes(args.lef)
    design = read_def(args.def_path)
    settings = read_settings(args.config)
    try:
        core = [float(value) for value in settings.get("CORE_AREA", "").split()] or design["die"]
    except ValueError:
        core = design["die"]
    targets["outline"]["core_um"] = core

    report = Report()
    check_outline(design, targets, report)
    check_utilization(design, sizes, targets, report, args.routed)
    check_macros(design, sizes, targets, report)
    if "channels" in targets:
        check_channels(design, sizes, targets, report)
    check_keepouts(design, sizes, targets, report)
    check_pins(design, targets, report)
    check_layers(design, settings, targets, report)
    check_scan(design, targets, report)
    print(f"floorplan check: {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
