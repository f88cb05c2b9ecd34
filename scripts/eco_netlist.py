#!/usr/bin/env python3
"""Gives a resynthesized netlist the scan flops and chains of its routed base."""
import argparse
import re
import sys

STATEMENT = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^(){}\s]+)\s*\)")
PLAIN_FLOP = re.compile(r"^DFF([HL])QNx(\d+)_ASAP7_75t_(\w+)$")
SCAN_FLOP = re.compile(r"^SDF([HL])x(\d+)_ASAP7_75t_(\w+)$")
OUTPUTS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
NOT_CELLS = {"module", "input", "output", "wire", "assign", "inout"}


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def escape(name):
    if re.fullmatch(r"\d*'[bBhHdD][0-9a-fA-FxXzZ]+", name):
        return name
    if re.fullmatch(r"[A-Za-z_][\w$]*", name) or re.fullmatch(r"[A-Za-z_]\w*\[\d+\]", name):
        return name
    return "\\" + name + " "


def parse_pins(body):
    """Pins of a cell, a bus pin split into bits, most significant first."""
    pins = {}
    for pin, net in PIN.findall(body):
        if net.startswith("{"):
            bits = [clean(bit) for bit in re.findall(r"\\\S+\s|[^,{}\s]+", net)]
            for index, bit in enumerate(bits):
                pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
        else:
            pins[pin] = clean(net)
    return pins


def format_pins(pins):
    buses = {}
    order = []
    for pin, net in pins.items():
        match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
        name = match.group(1) if match else pin
        if name not in buses:
            buses[name] = {}
            order.append(name)
        buses[name][int(match.group(2)) if match else None] = net
    lines = []
    for name in order:
        bits = buses[name]
        if None in bits:
            lines.append(f"    .{name}({escape(bits[None])})")
        else:
            joined = ", ".join(escape(bits[index]) for index in sorted(bits, reverse=True))
            lines.append(f"    .{name}({{ {joined} }})")
    return ",\n".join(lines)


def is_output(master, pin):
    return pin in OUTPUTS or (master.startswith("fakeram") and pin.startswith("rd_out"))


class Netlist:
    def __init__(self, path):
        self.text = open(path).read()
        self.cells = []
        for match in STATEMENT.finditer(self.text):
            master, name, body = match.groups()
            if master in NOT_CELLS:
                continue
            pins = parse_pins(body)
            self.cells.append([master, clean(name), pins, match.span()])
        self.by_name = {cell[1]: cell for cell in self.cells}
        self.driver = {}
        for cell in self.cells:
            for pin, net in cell[2].items():
                if is_output(cell[0], pin):
                    self.driver[net] = cell


def base_chains(base):
    """Chain predecessor of each scan flop and the flop behind each scan output."""

    # Repair may have put buffers, delay cells and pairs of inverters on a
    # scan path.
    def source(net):
        inverted = False
        for _ in range(64):
            cell = base.driver.get(net)
            if cell is None or SCAN_FLOP.match(cell[0]):
                break
            if not re.match(r"^(BUF|HB|INV)", cell[0]) or "A" not in cell[2]:
                raise SystemExit(f"scan path through {cell[0]} {cell[1]}")
            inverted ^= cell[0].startswith("INV")
            net = cell[2]["A"]
        if inverted:
            raise SystemExit(f"scan path to {net} inverts")
        cell = base.driver.get(net)
        return ("flop", cell[1]) if cell else ("port", net)

    predecessor = {}
    masters = {}
    for master, name, pins, _ in base.cells:
        if SCAN_FLOP.match(master):
            masters[name] = master
            predecessor[name] = source(pins["SI"])
    outputs = {}
    for master, name, pins, _ in base.cells:
        net = pins.get("Y", "")
        if re.fullmatch(r"scan_out\[\d+\]", net):
            outputs[net] = source(pins["A"])
    return predecessor, outputs, masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="routed netlist of the base")
    parser.add_argument("--new", required=True, help="resynthesized netlist")
    parser.add_argument("--anchor", required=True, help="flop of the base behind which new flops join its chain")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    base = Netlist(args.base)
    new = Netlist(args.new)
    predecessor, outputs, base_masters = base_chains(base)
    if args.anchor not in base_masters:
        raise SystemExit(f"anchor {args.anchor} is no scan flop of the base")

    flop_output = {}
    new_flops = []
    for master, name, pins, _ in new.cells:
        if PLAIN_FLOP.match(master):
            flop_output[name] = pins["QN"]
            if name not in base_masters:
                new_flops.append(name)
    missing = [name for name in base_masters if name not in flop_output]
    if missing:
        raise SystemExit(f"{len(missing)} flops of the base are not in the new netlist: {missing[:5]}")

    # SCAN FLOPS AND CHAINS
    # Flops that only the new netlist holds become scan flops of their drive
    # and Vt and join the chain behind the anchor.
    chain = dict(predecessor)
    follower = [name for name, source in predecessor.items() if source == ("flop", args.anchor)]
    last = args.anchor
    for name in sorted(new_flops):
        chain[name] = ("flop", last)
        last = name
    for name in follower:
        chain[name] = ("flop", last)
    for port, source in outputs.items():
        if source == ("flop", args.anchor):
            outputs[port] = ("flop", last)

    def net_of(source):
        kind, name = source
        return flop_output[name] if kind == "flop" else name

    tied = set()
    extra = []
    changed = set()
    for cell in new.cells:
        master, name, pins, _ = cell
        plain = PLAIN_FLOP.match(master)
        if plain:
            edge, drive, vt = plain.groups()
            cell[0] = base_masters.get(name, f"SDF{edge}x{drive}_ASAP7_75t_{vt}")
            pins["SE"] = "scan_en"
            pins["SI"] = net_of(chain[name])
            changed.add(name)
        elif master.startswith("TIELO") and pins.get("L") in outputs:
            port = pins["L"]
            tied.add(port)
            cell[0] = None
            extra.append(("BUFx2_ASAP7_75t_R", f"eco_scan_out_{port[9:-1]}",
                          {"A": net_of(outputs[port]), "Y": port}))
    if tied != set(outputs):
        raise SystemExit(f"scan outputs not tied in the new netlist: {sorted(set(outputs) - tied)}")

    # REWRITE
    pieces = []
    position = 0
    for master, name, pins, (start, end) in new.cells:
        pieces.append(new.text[position:start])
        if master is not None and name not in changed:
            pieces.append(new.text[start:end])
        elif master is not None:
            pieces.append(f"  {master} {escape(name)} (\n{format_pins(pins)}\n  );")
        position = end
    tail = new.text[position:]
    cut = tail.rindex("endmodule")
    added = "".join(f"  {master} {escape(name)} (\n{format_pins(pins)}\n  );\n" for master, name, pins in extra)
    text = "".join(pieces) + tail[:cut] + added + tail[cut:]
    open(args.out, "w").write(text)
    print(f"{len(flop_output)} flops, {len(new_flops)} new behind {args.anchor}", file=sys.stderr)


if __name__ == "__main__":
    main()
