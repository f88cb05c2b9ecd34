#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

BUFFER = re.compile(r"(BUFx|HB\d)")


# READERS

def statements(text, section):
    match = re.search(rf"^{section}\b.*?;(.*?)^END {section}", text, re.M | re.S)
    if not match:
        return []
    return [item.strip() for item in match.group(1).split(";") if item.strip().startswith("-")]


def top_port_pins(def_path, masters):
    """Top ports whose net reaches a partition pin and nothing else."""
    text = Path(def_path).read_text()
    instances = {}
    for item in statements(text, "COMPONENTS"):
        words = item.split()
        instances[words[1]] = words[2]
    straight = {}
    for item in statements(text, "NETS"):
        body = item.split("+")[0]
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)
        ports = [pin for inst, pin in pins if inst == "PIN"]
        cells = [(inst, pin) for inst, pin in pins if inst != "PIN"]
        if len(ports) == 1 and len(cells) == 1 and instances.get(cells[0][0]) in masters:
            straight[ports[0].replace("\\", "")] = (cells[0][0], instances[cells[0][0]], cells[0][1].replace("\\", ""))
    return straight


def read_netlist(path, module):
    """Cells of one module: for each net, the cells that load it and drive it."""
    text = Path(path).read_text()
    body = re.search(rf"^module\s+{module}\b(.*?)^endmodule", text, re.M | re.S).group(1)
    loads = defaultdict(list)
    drivers = defaultdict(list)
    for master, name, pins in re.findall(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", body, re.M | re.S):
        if master in ("input", "output", "inout", "wire", "assign"):
            continue
        for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", pins):
            net = net.replace("\\", "").strip()
            if pin in ("Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"):
                drivers[net].append((master, name, pin))
            else:
                loads[net].append((master, name, pin))
    return loads, drivers


# CHECK

def main():
    parser = argparse.ArgumentParser(description="Holds every top port that runs straight onto a partition pin "
                                                 "to a buffer of its own just inside that partition.")
    parser.add_argument("--def", dest="def_path", required=True, help="the top's layout")
    parser.add_argument("--partition", action="append", required=True, metavar="MASTER=NETLIST",
                        help="a partition's routed netlist")
    args = parser.parse_args()

    netlists = dict(item.split("=", 1) for item in args.partition)
    straight = top_port_pins(args.def_path, set(netlists))
    faults = []
    checked = 0
    for master, path in netlists.items():
        loads, drivers = read_netlist(path, master)
        for port, (inst, _master, pin) in sorted(straight.items()):
            if _master != master:
                continue
            checked += 1
            inside = loads.get(pin, []) or drivers.get(pin, [])
            if len(inside) != 1 or not BUFFER.match(inside[0][0]):
                faults.append(f"{port} reaches {inst}/{pin}, which meets {[cell[0] for cell in inside][:3]}")
                continue
            if pin in drivers and len(loads.get(pin, [])) > 0:
                faults.append(f"{port} reaches {inst}/{pin}, whose buffer also drives logic inside")
    print(f"{'PASS' if checked and not faults else 'FAIL'}  {checked} ports run straight onto partition pins; "
          f"{len(faults)} without a buffer of their own inside")
    for fault in faults[:10]:
        print(f"        {fault}")
    return 0 if checked and not faults else 1


if __name__ == "__main__":
    sys.exit(main())
