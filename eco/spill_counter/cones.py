#!/usr/bin/env python3

import argparse
import gzip
import os
import random
import re
import subprocess
import sys
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from netlist import parse  # noqa: E402

SCAN_MASTER = re.compile(r"^DFFHQNx([123])_ASAP7_75t_(\w+)$")


# LIBERTY FUNCTIONS
class Function:
    """A Liberty function as a tree of ('var', pin), ('const', bit),
    ('not', a), ('and', a, b) and ('or', a, b)."""

    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+()&|']", text)
        self.position = 0
        self.tree = self.sum()
        if self.position != len(self.tokens):
            raise ValueError(f"unread function text: {text}")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def sum(self):
        tree = self.product()
        while self.peek() in ("+", "|"):
            self.take()
            tree = ("or", tree, self.product())
        return tree

    def product(self):
        tree = self.factor()
        while self.peek() is not None and self.peek() not in ("+", "|", ")"):
            if self.peek() in ("*", "&"):
                self.take()
            tree = ("and", tree, self.factor())
        return tree

    def factor(self):
        token = self.take()
        if token == "!":
            return ("not", self.factor())
        if token == "(":
            tree = self.sum()
            if self.take() != ")":
                raise ValueError("unbalanced function")
            return tree
        if token in ("0", "1"):
            return ("const", int(token))
        return ("var", token)


def evaluate(tree, values, mask):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return mask if tree[1] else 0
    if kind == "not":
        return ~evaluate(tree[1], values, mask) & mask
    left = evaluate(tree[1], values, mask)
    right = evaluate(tree[2], values, mask)
    return left & right if kind == "and" else left | right


def smt_of(tree, names):
    kind = tree[0]
    if kind == "var":
        return names[tree[1]]
    if kind == "const":
        return "true" if tree[1] else "false"
    if kind == "not":
        return f"(not {smt_of(tree[1], names)})"
    return f"({kind} {smt_of(tree[1], names)} {smt_of(tree[2], names)})"


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell = cells.setdefault(match.group(1), {"outputs": {}, "inputs": [], "pins_out": set(),
                                                             "flop": False, "gate": False})
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                if re.match(r"\s*ff\s*\(", line):
                    cell["flop"] = True
                elif "clock_gating_integrated_cell" in line:
                    cell["gate"] = True
                elif pin and re.match(r"\s*direction\s*:\s*\"?input", line):
                    if pin not in cell["inputs"]:
                        cell["inputs"].append(pin)
                elif pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                    cell["pins_out"].add(pin)
                else:
                    match = re.match(r"\s*function\s*:\s*\"([^\"]+)\"", line)
                    if match and pin:
                        cell["outputs"][pin] = Function(match.group(1)).tree
    return cells


# NETLIST
def plain(name):
    return name[1:] if name.startswith("\\") else name


def register_name(instance):
    return re.sub(r"\$_.*$", "", plain(instance))


class Design:
    def __init__(self, path, cells, mask, variables):
        modules = parse(path)
        self.top = next(module for module in modules.values() if module.ports)
        self.cells = cells
        self.mask = mask
        self.variables = variables
        self.inputs = set(self.top.port_bits("input"))
        self.outputs = set(self.top.port_bits("output"))
        self.instances = {plain(instance.name): instance for instance in self.top.instances}
        self.driver = {}
        self.loads = defaultdict(list)
        self.registers = {}
        for net, source in self.top.assigns:
            self.driver[net] = ("assign", source)
            self.loads[source].append(("assign", net))
        for name, instance in self.instances.items():
            cell = cells.get(instance.cell)
            if cell is not None and cell["flop"]:
                self.registers[register_name(name)] = name
            for pin, bits in instance.pins.items():
                for index, net in enumerate(bits):
                    if cell is not None and pin in cell["outputs"]:
                        self.driver[net] = ("cell", name, pin)
                    elif cell is not None and pin in cell["pins_out"]:
                        self.driver[net] = ("block", name, pin, index)
                    elif cell is None or pin in cell["inputs"]:
                        self.loads[net].append((name, pin, index))
        # An instance without a Liberty view drives the nets that nothing else drives.
        for name, instance in self.instances.items():
            if instance.cell in cells:
                continue
            for pin, bits in instance.pins.items():
                for index, net in enumerate(bits):
                    if net not in self.driver and net not in self.inputs and not net.startswith("const:"):
                        self.driver[net] = ("block", name, pin, index)
                        self.loads[net] = [load for load in self.loads[net] if load[0] != name]
        self.values = {}

    def pin_net(self, instance, pin):
        bits = self.instances[instance].pins.get(pin) or []
        return bits[0] if bits else None

    def variable(self, key):
        if key not in self.variables:
            self.variables[key] = self.variables["random"].getrandbits(self.mask.bit_length())
        return self.variables[key]

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current.startswith("const:"):
                self.values[current] = self.mask if current == "const:1" else 0
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                key = ("input", current) if current in self.inputs else ("open", current)
                self.values[current] = self.variable(key)
                stack.pop()
                continue
            if source[0] == "assign":
                if source[1].startswith("const:"):
                    self.values[current] = self.mask if source[1] == "const:1" else 0
                    stack.pop()
                elif source[1] in self.values:
                    self.values[current] = self.values[source[1]]
                    stack.pop()
                else:
                    stack.append(source[1])
                continue
            if source[0] == "block":
                self.values[current] = self.variable(("block",) + source[1:])
                stack.pop()
                continue
            instance = self.instances[source[1]]
            cell = self.cells[instance.cell]
            if cell["flop"]:
                state = self.variable(("register", register_name(source[1])))
                self.values[current] = state if source[2] == "Q" else ~state & self.mask
                stack.pop()
                continue
            if cell["gate"]:
                self.values[current] = self.variable(("clock", source[1]))
                stack.pop()
                continue
            tree = cell["outputs"][source[2]]
            pending = [self.pin_net(source[1], pin) for pin in cell["inputs"]]
            missing = [net for net in pending if net is not None and net not in self.values]
            if missing:
                stack.extend(missing)
                continue
            values = {pin: (self.values[self.pin_net(source[1], pin)] if self.pin_net(source[1], pin) else 0)
                      for pin in cell["inputs"]}
            self.values[current] = evaluate(tree, values, self.mask)
            stack.pop()
        return self.values[net]

    def fan_in(self, net):
        """Gates between the net and its registers, blocks and ports."""
        gates = []
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            source = self.driver.get(current)
            if source is None:
                continue
            if source[0] == "assign":
                stack.append(source[1])
                continue
            if source[0] != "cell" or source[1] in seen:
                continue
            cell = self.cells[self.instances[source[1]].cell]
            if cell["flop"] or cell["gate"]:
                continue
            seen.add(source[1])
            gates.append(source[1])
            stack.extend(net for pin in cell["inputs"] if (net := self.pin_net(source[1], pin)))
        return gates


# PROOF OF A MATCH
class Prover:
    """Keeps one solver session and proves two nets equal, each cone cut at
    registers, blocks and ports."""

    def __init__(self, solver):
        self.process = subprocess.Popen([solver, "-in"], stdin=subprocess.PIPE, stdout=subprocess.PIPE, text=True)
        self.defined = set()
        self.asked = 0

    def send(self, text):
        self.process.stdin.write(text + "\n")

    def leaf(self, design, tag, net):
        source = design.driver.get(net)
        if net.startswith("const:"):
            return "true" if net == "const:1" else "false"
        if source is None:
            key = ("input", net) if net in design.inputs else ("open", tag, net)
        elif source[0] == "block":
            key = ("block",) + source[1:]
        elif source[0] == "assign":
            return self.net(design, tag, source[1])
        else:
            instance = design.instances[source[1]]
            cell = design.cells[instance.cell]
            if cell["flop"]:
                name = self.symbol(("register", register_name(source[1])))
                return name if source[2] == "Q" else f"(not {name})"
            key = ("clock", source[1])
        return self.symbol(key)

    def symbol(self, key):
        name = "v" + re.sub(r"[^A-Za-z0-9_]", "_", "_".join(str(part) for part in key))
        if name not in self.defined:
            self.defined.add(name)
            self.send(f"(declare-const {name} Bool)")
        return name

    def net(self, design, tag, net):
        name = tag + re.sub(r"[^A-Za-z0-9_]", "_", net)
        if name in self.defined:
            return name
        source = design.driver.get(net)
        if source is None or source[0] != "cell" or net.startswith("const:"):
            return self.leaf(design, tag, net)
        cell = design.cells[design.instances[source[1]].cell]
        if cell["flop"] or cell["gate"]:
            return self.leaf(design, tag, net)
        names = {}
        for pin in cell["inputs"]:
            pin_net = design.pin_net(source[1], pin)
            names[pin] = self.net(design, tag, pin_net) if pin_net else "false"
        self.defined.add(name)
        self.send(f"(define-fun {name} () Bool {smt_of(cell['outputs'][source[2]], names)})")
        return name

    def equal(self, first, first_net, second, second_net, inverted=False, assume=()):
        left = self.net(first, "e_", first_net)
        right = self.net(second, "b_", second_net)
        if inverted:
            right = f"(not {right})"
        return self.holds(f"(= {left} {right})", assume)

    def holds(self, formula, assume=()):
        self.send("(push 1)")
        for term in assume:
            self.send(f"(assert {term})")
        self.send(f"(assert (not {formula}))")
        self.send("(check-sat)")
        self.send("(pop 1)")
        self.process.stdin.flush()
        self.asked += 1
        answer = self.process.stdout.readline().strip()
        if answer not in ("sat", "unsat"):
            raise RuntimeError(f"solver answered {answer!r}")
        return answer == "unsat"

    def close(self):
        self.process.stdin.close()
        self.process.wait()


# PATCH
class Patch:
    def __init__(self, eco, base, prover, inverter):
        self.eco = eco
        self.base = base
        self.prover = prover
        self.inverter = inverter
        self.new_registers = set(eco.registers) - set(base.registers)
        self.edits = []
        self.resolved = {}
        self.added = []
        self.counter = 0
        self.signatures = defaultdict(list)
        for net in sorted(set(base.driver) | base.inputs):
            if base.driver.get(net, ("input",))[0] in ("cell", "block", "input", "assign"):
                self.signatures[base.value(net)].append(net)
        self.tainted = {}
        self.supports = {}
        self.rectified = 0
        self.proved = 0
        self.refused = 0
        self.equals = {}

    def name(self, kind):
        self.counter += 1
        return f"eco_spill_{kind}_{self.counter}"

    def is_tainted(self, net):
        """True where the cone reaches a register that only the new netlist has."""
        if net in self.tainted:
            return self.tainted[net]
        stack = [net]
        order = []
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen or current in self.tainted:
                continue
            seen.add(current)
            order.append(current)
            source = self.eco.driver.get(current)
            if source and source[0] == "assign":
                stack.append(source[1])
            elif source and source[0] == "cell":
                cell = self.eco.cells[self.eco.instances[source[1]].cell]
                if not (cell["flop"] or cell["gate"]):
                    stack.extend(n for pin in cell["inputs"] if (n := self.eco.pin_net(source[1], pin)))
        for current in reversed(order):
            source = self.eco.driver.get(current)
            result = False
            if source and source[0] == "assign":
                result = self.tainted.get(source[1], False)
            elif source and source[0] == "cell":
                cell = self.eco.cells[self.eco.instances[source[1]].cell]
                if cell["flop"]:
                    result = register_name(source[1]) in self.new_registers
                elif not cell["gate"]:
                    result = any(self.tainted.get(n, False)
                                 for pin in cell["inputs"] if (n := self.eco.pin_net(source[1], pin)))
            self.tainted[current] = result
        return self.tainted[net]

    def support(self, net):
        """New registers that the net's cone reaches."""
        if net in self.supports:
            return self.supports[net]
        result = set()
        source = self.eco.driver.get(net)
        if source and source[0] == "assign":
            result = self.support(source[1])
        elif source and source[0] == "cell":
            cell = self.eco.cells[self.eco.instances[source[1]].cell]
            if cell["flop"]:
                if register_name(source[1]) in self.new_registers:
                    result = {register_name(source[1])}
            elif not cell["gate"]:
                for pin in cell["inputs"]:
                    pin_net = self.eco.pin_net(source[1], pin)
                    if pin_net:
                        result = result | self.support(pin_net)
        self.supports[net] = result
        return result

    def value_with(self, net, register, forced, local):
        """Value of the net with one new register held at a value."""
        if net in local:
            return local[net]
        if not self.is_tainted(net):
            return self.eco.value(net)
        source = self.eco.driver[net]
        if source[0] == "assign":
            result = self.value_with(source[1], register, forced, local)
        else:
            instance = self.eco.instances[source[1]]
            cell = self.eco.cells[instance.cell]
            if cell["flop"]:
                state = forced if register_name(source[1]) == register else \
                    self.eco.variable(("register", register_name(source[1])))
                result = state if source[2] == "Q" else ~state & self.eco.mask
            else:
                values = {}
                for pin in cell["inputs"]:
                    pin_net = self.eco.pin_net(source[1], pin)
                    values[pin] = self.value_with(pin_net, register, forced, local) if pin_net else 0
                result = evaluate(cell["outputs"][source[2]], values, self.eco.mask)
        local[net] = result
        return result

    def rectify(self, net):
        """Builds a net that depends on one new register as a base net m that
        it equals while that register holds 0, joined with the register's
        output QN and a condition c of the new netlist by one gate:
        (QN | c) & m where the register can only clear the net, and
        !((QN | c) & m) where it can only set it."""
        support = self.support(net)
        if len(support) != 1:
            return None
        register = next(iter(support))
        mask = self.eco.mask
        low = self.value_with(net, register, 0, {})
        high = self.value_with(net, register, mask, {})
        state = self.prover.symbol(("register", register))
        left = self.prover.net(self.eco, "e_", net)
        conditions = []
        for gate in self.eco.fan_in(net):
            for bits in self.eco.instances[gate].pins.values():
                for candidate in bits:
                    if candidate not in conditions and not candidate.startswith("const:") \
                            and not self.is_tainted(candidate) and candidate in self.eco.driver:
                        conditions.append(candidate)
        for clears, master in ((True, "OA21x2_ASAP7_75t_R"), (False, "OAI21x1_ASAP7_75t_R")):
            if clears and high & ~low & mask or not clears and low & ~high & mask:
                continue
            target = low if clears else ~low & mask
            for candidate in self.signatures.get(target, [])[:8]:
                right = self.prover.net(self.base, "b_", candidate)
                held = f"(= {left} {right})" if clears else f"(= {left} (not {right}))"
                if not self.prover.holds(held, [f"(not {state})"]):
                    continue
                for condition in conditions[:40]:
                    term = f"(and (or (not {state}) {self.prover.net(self.eco, 'e_', condition)}) {right})"
                    formula = f"(= {left} {term})" if clears else f"(= {left} (not {term}))"
                    if not self.prover.holds(formula):
                        continue
                    output = self.name("net")
                    gate = self.name("cell")
                    self.resolved[net] = output
                    self.edits.append(("net", output))
                    self.edits.append(("inst", gate, master))
                    self.added.append((gate, master))
                    self.edits.append(("connect", gate, "A1", self.register_output(register, "QN")))
                    self.edits.append(("connect", gate, "A2", self.resolve(condition)))
                    self.edits.append(("connect", gate, "B", candidate))
                    self.edits.append(("connect", gate, "Y", output))
                    self.rectified += 1
                    return output
                break
        return None

    def match(self, net):
        value = self.eco.value(net)
        for inverted, candidates in ((False, self.signatures.get(value, [])),
                                     (True, self.signatures.get(~value & self.eco.mask, []))):
            for index, candidate in enumerate(candidates[:8]):
                if self.prover.equal(self.eco, net, self.base, candidate, inverted):
                    self.proved += 1
                    if not inverted and candidate not in self.equals:
                        self.equals[candidate] = [other for other in candidates[index + 1:400]
                                                  if self.prover.equal(self.eco, net, self.base, other)]
                    return candidate, inverted
                self.refused += 1
        return None, False

    def resolve(self, net):
        """The base net that carries this net of the new netlist, built if need be."""
        if net in self.resolved:
            return self.resolved[net]
        source = self.eco.driver.get(net)
        if source and source[0] == "assign":
            result = self.resolve(source[1])
            self.resolved[net] = result
            return result
        if source and source[0] == "cell" and self.eco.cells[self.eco.instances[source[1]].cell]["flop"] \
                and register_name(source[1]) in self.new_registers:
            result = self.register_output(register_name(source[1]), source[2])
            self.resolved[net] = result
            return result
        if not self.is_tainted(net):
            candidate, inverted = self.match(net)
            if candidate is not None and not inverted:
                self.resolved[net] = candidate
                return candidate
            if candidate is not None:
                output = self.name("net")
                instance = self.name("inv")
                self.edits.append(("net", output))
                self.edits.append(("inst", instance, self.inverter))
                self.edits.append(("connect", instance, "A", candidate))
                self.edits.append(("connect", instance, "Y", output))
                self.added.append((instance, self.inverter))
                self.resolved[net] = output
                return output
        if self.is_tainted(net):
            output = self.rectify(net)
            if output is not None:
                return output
        if source is None or source[0] != "cell":
            raise RuntimeError(f"no base net carries {net} and it has no gate to copy")
        instance_name = source[1]
        instance = self.eco.instances[instance_name]
        cell = self.eco.cells[instance.cell]
        if cell["gate"]:
            raise RuntimeError(f"{net} is a clock gate's output that the base lacks")
        output = self.name("net")
        self.resolved[net] = output
        copy = self.name("cell")
        self.edits.append(("net", output))
        self.edits.append(("inst", copy, instance.cell))
        self.added.append((copy, instance.cell))
        for pin in cell["inputs"]:
            pin_net = self.eco.pin_net(instance_name, pin)
            if pin_net is not None:
                self.edits.append(("connect", copy, pin, self.resolve(pin_net)))
        self.edits.append(("connect", copy, source[2], output))
        return output

    def register_output(self, register, pin):
        return f"eco_spill_{re.sub(r'[^A-Za-z0-9_]', '_', register)}_{pin}"


def main():
    parser = argparse.ArgumentParser(description="Edit list that brings the routed netlist to the resynthesized one.")
    parser.add_argument("--eco", required=True, help="resynthesized netlist of the changed RTL")
    parser.add_argument("--base", required=True, help="netlist of the routed database")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--solver", default="z3")
    parser.add_argument("--patterns", type=int, default=4096)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_R")
    parser.add_argument("--edits", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.lib)
    mask = (1 << arguments.patterns) - 1
    variables = {"random": random.Random(arguments.seed)}
    eco = Design(arguments.eco, cells, mask, variables)
    base = Design(arguments.base, cells, mask, variables)
    prover = Prover(arguments.solver)
    patch = Patch(eco, base, prover, arguments.inverter)

    # CHANGED REGISTERS
    # A register has changed where its next state differs on the random
    # patterns or its cone reaches a new register. A change that shows only
    # under rarer inputs would pass here unseen, and the equivalence run on
    # the edited netlist is what catches it.
    removed = sorted(set(base.registers) - set(eco.registers))
    if removed:
        raise SystemExit(f"registers of the base that the new netlist lacks: {removed[:5]}")
    changed = []
    for register in sorted(eco.registers):
        data = eco.pin_net(eco.registers[register], "D")
        if register in patch.new_registers:
            changed.append(register)
            continue
        base_data = base.pin_net(base.registers[register], "D")
        if eco.value(data) != base.value(base_data) or patch.is_tainted(data):
            changed.append(register)

    # NEW AND CHANGED REGISTERS
    # The outputs of new registers are made first, since any cone may use them.
    for register in changed:
        if register in patch.new_registers:
            patch.edits.append(("net", patch.register_output(register, "QN")))
    lines = []
    for register in changed:
        eco_instance = eco.registers[register]
        data = patch.resolve(eco.pin_net(eco_instance, "D"))
        if register in patch.new_registers:
            master = eco.instances[eco_instance].cell
            match = SCAN_MASTER.match(master)
            if not match:
                raise SystemExit(f"{register}: {master} has no scan flop")
            scan_master = f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"
            output = patch.register_output(register, "QN")
            # The new flop joins the clock leaves of registers that share its
            # clock in the new netlist, those of its own unit first.
            clock = eco.pin_net(eco_instance, "CLK")
            sharing = [name for name in base.registers if eco.pin_net(eco.registers[name], "CLK") == clock]
            unit = register.rsplit(".", 1)[0] + "."
            siblings = sorted(plain(base.registers[name]) for name in sharing
                              if name.startswith(unit) and name.count(".") == register.count("."))
            siblings = siblings or sorted(plain(base.registers[name]) for name in sharing)
            if not siblings:
                raise SystemExit(f"{register}: no base register shares its clock {clock}")
            patch.edits.append(("flop", plain(eco_instance), scan_master, output, ",".join(siblings)))
            patch.edits.append(("connect", plain(eco_instance), "D", data))
            lines.append(f"new      {register} ({scan_master}), clock shared with {len(siblings)} base registers")
        else:
            base_instance = base.registers[register]
            old = base.pin_net(base_instance, "D")
            if old != data:
                patch.edits.append(("disconnect", plain(base_instance), "D"))
                patch.edits.append(("connect", plain(base_instance), "D", data))
            lines.append(f"changed  {register}: D from {old} to {data}")

    # DEAD GATES
    dropped = defaultdict(int)
    for edit in patch.edits:
        if edit[0] == "disconnect":
            dropped[base.pin_net(edit[1], edit[2])] += 1
    loads_left = {net: len(base.loads.get(net, [])) - count for net, count in dropped.items()}
    used = {edit[3] for edit in patch.edits if edit[0] == "connect"}
    removed_cells = []
    work = list(loads_left)
    while work:
        net = work.pop()
        if loads_left.get(net, 1) > 0 or net in used or net in base.outputs:
            continue
        source = base.driver.get(net)
        if not source or source[0] != "cell":
            continue
        instance = base.instances[source[1]]
        cell = cells[instance.cell]
        if cell["flop"] or cell["gate"] or source[1] in removed_cells:
            continue
        outputs = [bits[0] for pin, bits in instance.pins.items() if pin in cell["pins_out"] and bits]
        if any(loads_left.get(out, len(base.loads.get(out, []))) > 0 or out in used or out in base.outputs
               for out in outputs):
            continue
        removed_cells.append(source[1])
        for pin in cell["inputs"]:
            input_net = base.pin_net(source[1], pin)
            if input_net is None or input_net.startswith("const:"):
                continue
            loads_left[input_net] = loads_left.get(input_net, len(base.loads.get(input_net, []))) - 1
            work.append(input_net)
    for name in removed_cells:
        patch.edits.append(("remove", name))
    prover.close()

    # Other base nets that carry a matched net's signal, such as the copies
    # of a buffered reset, so that the layout can take the nearest of them.
    used = {edit[3] for edit in patch.edits if edit[0] == "connect"}
    for net in sorted(patch.equals):
        if net in used and patch.equals[net]:
            patch.edits.append(("equal", net, ",".join(plain(other) for other in patch.equals[net])))

    with open(arguments.edits, "w") as handle:
        for edit in patch.edits:
            handle.write("\t".join(plain(field) for field in edit) + "\n")

    added = defaultdict(int)
    for _, master in patch.added:
        added[master] += 1
    new_flops = sum(1 for edit in patch.edits if edit[0] == "flop")
    with open(arguments.report, "w") as handle:
        handle.write(f"registers changed: {len(changed)} ({new_flops} new)\n")
        handle.write(f"gates copied: {len(patch.added)}\n")
        handle.write(f"cells added: {len(patch.added) + new_flops}\n")
        handle.write(f"cells removed: {len(removed_cells)}\n")
        handle.write(f"matches proved: {patch.proved}, refused: {patch.refused}, solver calls: {prover.asked}\n")
        handle.write(f"nets joined to a base net by one gate: {patch.rectified}\n")
        for master in sorted(added):
            handle.write(f"  {added[master]:4d} {master}\n")
        for line in lines:
            handle.write(line + "\n")
        for name in removed_cells:
            handle.write(f"removed  {name}\n")
    print(open(arguments.report).read().split("\n  ")[0])
    return 0


if __name__ == "__main__":
    sys.exit(main())
