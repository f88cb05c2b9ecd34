#!/usr/bin/env python3

import argparse
import json
import re
import sys

from netlist import CELL_OUTPUTS, NetlistError, parse

SCAN_FLOP = re.compile(r"^SDF[HL]x")
FLOP = re.compile(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL)")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^INV")

# Per chain: four pairs of 0 and 1, a lone 1, then the chain number in
# eight bits, so that a chain that reaches the wrong output is seen.
PATTERN_HEAD = "0011" * 4 + "00001" + "0000"


def pattern_of(chain):
    return PATTERN_HEAD + format(chain, "08b") + "0"


class Design:
    def __init__(self, modules, top):
        self.modules = modules
        self.top = top
        self.drivers = {}
        self.traces = {}
        self.flops = {}

    def drivers_of(self, module):
        if module.name in self.drivers:
            return self.drivers[module.name]
        drivers = {}
        for net, source in module.assigns:
            drivers.setdefault(net, []).append(("assign", source))
        for instance in module.instances:
            child = self.modules.get(instance.cell)
            for pin, bits in instance.pins.items():
                if child is not None:
                    if child.direction.get(pin) != "output":
                        continue
                    for pin_bit, net in zip(child.bits_of(pin), bits):
                        drivers.setdefault(net, []).append(("block", instance, pin_bit))
                elif pin in CELL_OUTPUTS:
                    for net in bits:
                        drivers.setdefault(net, []).append(("cell", instance, pin))
        self.drivers[module.name] = drivers
        return drivers

    def flops_of(self, module):
        """Hierarchical names of every flop below the module."""
        if module.name in self.flops:
            return self.flops[module.name]
        names = []
        for instance in module.instances:
            child = self.modules.get(instance.cell)
            if child is not None:
                names.extend(f"{instance.name}/{name}" for name in self.flops_of(child))
            elif FLOP.match(instance.cell):
                names.append(instance.name)
        self.flops[module.name] = names
        return names

    def trace_back(self, module, output_bit):
        """Follows a scan output back to an input port of the module."""
        key = (module.name, output_bit)
        if key in self.traces:
            return self.traces[key]
        inputs = set(module.port_bits("input"))
        drivers = self.drivers_of(module)
        pin_nets = {}
        flops = []
        inverters = 0
        buffers = 0
        seen = set()
        net = output_bit
        result = None
        while result is None:
            if net in inputs:
                result = {"start": net, "error": None}
                break
            if net.startswith("const:"):
                result = {"start": None, "error": f"tied to {net[6:]}"}
                break
            found = drivers.get(net, [])
            if len(found) != 1:
                what = "undriven" if not found else f"driven {len(found)} times"
                result = {"start": None, "error": f"net {net} is {what}"}
                break
            driver = found[0]
            if driver[0] == "assign":
                net = driver[1]
                continue
            instance = driver[1]
            if instance.name in seen:
                result = {"start": None, "error": f"loop at {instance.name}"}
                break
            seen.add(instance.name)
            if driver[0] == "block":
                child = self.modules[instance.cell]
                inner = self.trace_back(child, driver[2])
                flops = [f"{instance.name}/{name}" for name in inner["flops"]] + flops
                inverters += inner["inverters"]
                buffers += inner["buffers"]
                if inner["error"]:
                    result = {"start": None, "error": f"in {instance.name}: {inner['error']}"}
                    break
                if instance.name not in pin_nets:
                    pin_nets[instance.name] = {}
                    for pin, bits in instance.pins.items():
                        for pin_bit, bit in zip(child.bits_of(pin), bits):
                            pin_nets[instance.name][pin_bit] = bit
                net = pin_nets[instance.name].get(inner["start"])
                if net is None:
                    result = {"start": None, "error": f"{instance.name} pin {inner['start']} is open"}
                    break
                continue
            cell = instance.cell
            pin = driver[2]
            if SCAN_FLOP.match(cell) and pin == "QN":
                flops.insert(0, instance.name)
                net = (instance.pins.get("SI") or [None])[0]
            elif BUFFER.match(cell) and pin == "Y":
                buffers += 1
                net = (instance.pins.get("A") or [None])[0]
            elif INVERTER.match(cell) and pin == "Y":
                inverters += 1
                net = (instance.pins.get("A") or [None])[0]
            else:
                result = {"start": None, "error": f"reaches {cell} {instance.name} at pin {pin}"}
                break
            if net is None:
                result = {"start": None, "error": f"{instance.name} has an open input"}
        result.update(flops=flops, inverters=inverters, buffers=buffers)
        self.traces[key] = result
        return result


def chains_of(design):
    module = design.modules[design.top]
    outputs = [bit for bit in module.port_bits("output") if re.fullmatch(r"scan_out\[\d+\]|scan_out", bit)]
    chains = []
    for bit in outputs:
        number = int(re.search(r"\d+", bit).group()) if "[" in bit else 0
        trace = design.trace_back(module, bit)
        expected = f"scan_in[{number}]" if "[" in bit else "scan_in"
        error = trace["error"]
        if error is None and trace["start"] != expected:
            error = f"starts at {trace['start']}, not {expected}"
        if error is None and not trace["flops"]:
            error = "holds no flop"
        length = len(trace["flops"])
        chains.append({
            "chain": number,
            "length": length,
            "inverters": trace["inverters"],
            "buffers": trace["buffers"],
            "parity": (length + trace["inverters"]) % 2,
            "first": trace["flops"][0] if trace["flops"] else None,
            "last": trace["flops"][-1] if trace["flops"] else None,
            "error": error,
            "flops": trace["flops"],
        })
    return sorted(chains, key=lambda chain: chain["chain"])


def write_testbench(path, design, chains, settings):
    module = design.modules[design.top]
    inputs = [port for port in module.ports if module.direction.get(port) == "input"]
    width = max(1, len(module.bits_of("scan_in"))) if "scan_in" in module.direction else 0
    if width == 0:
        raise NetlistError(f"{design.top} has no scan_in port")
    cycles = max(chain["length"] for chain in chains) + len(pattern_of(0)) + 8
    bench = []
    bench.append("`timescale 1ns/1ps")
    bench.append("module scan_shift_tb;")
    bench.append(f"  localparam int CYCLES = {cycles};")
    bench.append(f"  localparam int CHAINS = {width};")
    bench.append("")
    bench.append("  // PORTS")
    for port in inputs:
        declared = module.ranges.get(port)
        bus = f"[{declared[0]}:{declared[1]}] " if declared else ""
        bench.append(f"  logic {bus}{port};")
    bench.append(f"  wire [{width - 1}:0] scan_out;")
    bench.append("")
    bench.append("  // STIMULUS")
    bench.append("  logic [CYCLES-1:0] stimulus [CHAINS];")
    bench.append("  logic [CYCLES-1:0] observed [CHAINS];")
    bench.append("")
    connections = ",\n".join(
        f"    .{port}({port})" for port in inputs + ["scan_out"]
    )
    bench.append(f"  {design.top} dut (\n{connections}\n  );")
    bench.append("")
    bench.append("  initial begin")
    for chain in range(width):
        pattern = pattern_of(chain)
        bits = pattern + "0" * (cycles - len(pattern))
        # bit t of the vector is the value shifted in before edge t + 1
        bench.append(f"    stimulus[{chain}] = {cycles}'b{bits[::-1]};")
    for port in inputs:
        if port in settings["clocks"]:
            value = "1'b0"
        elif port == "scan_en" or port in settings["high"]:
            value = "1'b1"
        elif port == "scan_in":
            value = "'0"
        else:
            value = "'0"
        bench.append(f"    {port} = {value};")
    bench.append("    for (int t = 0; t < CYCLES; t++) begin")
    bench.append("      #5;")
    bench.append("      for (int c = 0; c < CHAINS; c++) begin")
    bench.append("        observed[c][t] = scan_out[c];")
    bench.append("        scan_in[c] = stimulus[c][t];")
    bench.append("      end")
    bench.append("      #5;")
    for clock in settings["clocks"]:
        bench.append(f"      {clock} = 1'b1;")
    bench.append("      #5;")
    for clock in settings["clocks"]:
        bench.append(f"      {clock} = 1'b0;")
    bench.append("    end")
    bench.append("    for (int c = 0; c < CHAINS; c++)")
    bench.append('      $display("SCAN_OUT %0d %b", c, observed[c]);')
    bench.append('    $display("SCAN_DONE %0d", CYCLES);')
    bench.append("    $finish;")
    bench.append("  end")
    bench.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(bench) + "\n")
    return cycles


def trace_command(arguments):
    modules = {}
    for path in arguments.netlist:
        modules.update(parse(path))
    if arguments.top not in modules:
        raise NetlistError(f"no module {arguments.top} in {', '.join(arguments.netlist)}")
    design = Design(modules, arguments.top)
    chains = chains_of(design)
    flops = design.flops_of(modules[arguments.top])
    chained = {name for chain in chains for name in chain["flops"]}
    unchained = sorted(set(flops) - chained)
    listed = {}
    for chain in chains:
        for name in chain["flops"]:
            listed[name] = listed.get(name, 0) + 1
    repeated = sorted(name for name, count in listed.items() if count > 1)
    report = {
        "top": arguments.top,
        "netlists": arguments.netlist,
        "flops": len(flops),
        "unchained": unchained,
        "repeated": repeated,
        "chains": chains,
    }
    with open(arguments.chains, "w") as handle:
        json.dump(report, handle, indent=1)
    if not chains:
        print(f"FAIL: {arguments.top} has no scan_out port with a chain")
        return 1
    settings = {"clocks": arguments.clock, "high": arguments.high}
    write_testbench(arguments.testbench, design, chains, settings)
    for chain in chains:
        state = chain["error"] or "traced"
        print(f"chain {chain['chain']:2d}: {chain['length']:5d} flops, {chain['inverters']} inverters, "
              f"parity {chain['parity']}, {state}")
    print(f"{len(chains)} chains, {len(chained)} of {len(flops)} flops on a chain")
    return 0


def check_command(arguments):
    with open(arguments.chains) as handle:
        report = json.load(handle)
    observed = {}
    done = False
    try:
        with open(arguments.log) as handle:
            for line in handle:
                match = re.match(r"SCAN_OUT (\d+) ([01xzXZ]+)\s*$", line)
                if match:
                    # bit t of the vector was sampled after t edges
                    observed[int(match.group(1))] = match.group(2)[::-1].lower()
                elif line.startswith("SCAN_DONE"):
                    done = True
    except OSError as error:
        print(f"FAIL: no simulation log ({error})")
        return 1

    failures = []
    if not report["chains"]:
        failures.append("no scan chain found at the scan_out ports")
    if not done:
        failures.append("the simulation did not finish")
    if report["unchained"]:
        failures.append(f"{len(report['unchained'])} flops on no chain, such as {report['unchained'][:3]}")
    if report["repeated"]:
        failures.append(f"{len(report['repeated'])} flops on two chains")

    print(f"{report['top']}: {report['flops']} flops, {len(report['chains'])} chains")
    print(f"{'chain':>5} {'traced':>7} {'parity':>6} {'shifted':>7} {'parity':>6}  result")
    for chain in report["chains"]:
        number = chain["chain"]
        pattern = pattern_of(number)
        trace = observed.get(number)
        shifted, polarity, verdict = "-", "-", "pass"
        if chain["error"]:
            verdict = f"FAIL: {chain['error']}"
        elif trace is None:
            verdict = "FAIL: not in the simulation log"
        else:
            matches = []
            for delay in range(0, len(trace) - len(pattern) + 1):
                window = trace[delay:delay + len(pattern)]
                for parity in (0, 1):
                    expected = "".join(str(int(bit) ^ parity) for bit in pattern)
                    if window == expected:
                        matches.append((delay, parity))
            if len(matches) != 1:
                verdict = f"FAIL: pattern found {len(matches)} times at scan_out"
            else:
                delay, parity = matches[0]
                shifted, polarity = str(delay), str(parity)
                known = min(index for index, bit in enumerate(trace) if bit in "01")
                if delay != chain["length"]:
                    verdict = f"FAIL: shifted length {delay}, traced {chain['length']}"
                elif parity != chain["parity"]:
                    verdict = f"FAIL: parity {parity}, traced {chain['parity']}"
                elif known < delay:
                    verdict = f"FAIL: scan_out known after {known} edges, before the pattern"
        if verdict != "pass":
            failures.append(f"chain {number}: {verdict.removeprefix('FAIL: ')}")
        print(f"{number:5d} {chain['length']:7d} {chain['parity']:6d} {shifted:>7} {polarity:>6}  {verdict}")

    if failures:
        for failure in failures:
            print(f"FAIL: {failure}")
        print("SCAN FAIL")
        return 1
    print("SCAN PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Traces the scan chains of a netlist, writes their shift testbench and judges its log.")
    commands = parser.add_subparsers(dest="command", required=True)
    trace = commands.add_parser("trace")
    trace.add_argument("--top", required=True)
    trace.add_argument("--netlist", action="append", required=True)
    trace.add_argument("--clock", action="append", default=[])
    trace.add_argument("--high", action="append", default=[], help="input held at 1 while shifting")
    trace.add_argument("--chains", required=True, help="traced chains, JSON")
    trace.add_argument("--testbench", required=True)
    check = commands.add_parser("check")
    check.add_argument("--chains", required=True)
    check.add_argument("--log", required=True)
    arguments = parser.parse_args()
    try:
        if arguments.command == "trace":
            return trace_command(arguments)
        return check_command(arguments)
    except NetlistError as error:
        print(f"FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
