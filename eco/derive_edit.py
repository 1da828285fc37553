#!/usr/bin/env python3
# ============================================================================
# derive_edit.py : netlist edit from the patched slice synthesis
# ============================================================================
"""Finds the slice registers whose next state changes with the patch and
the smallest set of cells that gives their new function on the routed
netlist.

Both netlists are simulated on the same random register states. A net of
the patched synthesis whose values equal those of a net of the routed
netlist is taken from the routed netlist. Only cells whose output exists
nowhere in the routed netlist are copied, and routed cells that then drive
nothing are removed.
"""

import argparse
import gzip
import json
import random
import re
import sys
from pathlib import Path

PATTERNS = 1 << 16
MASK = (1 << PATTERNS) - 1


# ----------------------------------------------------------------------------
# Liberty functions
# ----------------------------------------------------------------------------

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [match.start() for match in re.finditer(r"\n\s*cell\s*\(", text)]
        starts.append(len(text))
        for begin, end in zip(starts, starts[1:]):
            block = text[begin:end]
            name = re.search(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", block).group(1)
            pins = {}
            sequential = bool(re.search(r"\b(ff|latch)\s*\(", block))
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", block):
                body = block[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", body.split("\n    pin")[0])
                pins[pin.group(1)] = (
                    direction.group(1) if direction else "internal",
                    function.group(1) if function else None,
                )
            cells[name] = {"pins": pins, "sequential": sequential}
    return cells


def parse_function(text):
    tokens = re.findall(r"\w+|[!()*+^&|']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            operand = primary()
            return lambda values: MASK ^ operand(values)
        if token == "(":
            inner = expression()
            if take() != ")":
                raise ValueError(f"unbalanced function {text!r}")
            result = inner
        elif token in ("1", "0"):
            constant = MASK if token == "1" else 0
            result = lambda values: constant
        else:
            result = lambda values, name=token: values[name]
        while peek() == "'":
            take()
            previous = result
            result = lambda values, previous=previous: MASK ^ previous(values)
        return result

    def product():
        left = primary()
        while peek() in ("*", "&") or (peek() is not None and (peek() in ("!", "(") or re.match(r"\w", peek()))):
            if peek() in ("*", "&"):
                take()
            right = primary()
            left = lambda values, a=left, b=right: a(values) & b(values)
        return left

    def exclusive():
        left = product()
        while peek() == "^":
            take()
            right = product()
            left = lambda values, a=left, b=right: a(values) ^ b(values)
        return left

    def expression():
        left = exclusive()
        while peek() in ("+", "|"):
            take()
            right = exclusive()
            left = lambda values, a=left, b=right: a(values) | b(values)
        return left

    result = expression()
    if position != len(tokens):
        raise ValueError(f"unparsed function {text!r}")
    return result


# ----------------------------------------------------------------------------
# Structural Verilog
# ----------------------------------------------------------------------------

IDENT = r"(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def read_module(path, module_pattern):
    text = Path(path).read_text()
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    modules = re.split(r"\n(?=module\s)", text)
    chosen = [body for body in modules if re.match(module_pattern, body)]
    if len(chosen) != 1:
        raise SystemExit(f"derive_edit: {len(chosen)} modules match {module_pattern} in {path}")
    body = chosen[0]
    instances = {}
    for match in re.finditer(r"\n\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", body, flags=re.S):
        master, name, connections = match.groups()
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", connections, flags=re.S):
            if pin.group(2):
                pins[pin.group(1)] = clean(pin.group(2))
        instances[clean(name)] = (master, pins)
    aliases = {}
    for match in re.finditer(r"\n\s*assign\s+(\S+(?:\s*\[\d+\])?)\s*=\s*(\S+(?:\s*\[\d+\])?)\s*;", body):
        aliases[clean(match.group(1))] = clean(match.group(2))
    return instances, aliases


def port_map(path, module_pattern, instance):
    """Nets of the parent module on each bit of the unit's ports."""
    text = re.sub(r"\(\*.*?\*\)", "", Path(path).read_text(), flags=re.S)
    modules = re.split(r"\n(?=module\s)", text)
    unit = [body for body in modules if re.match(module_pattern, body)][0]
    widths = {}
    for match in re.finditer(r"\n\s*(?:input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;", unit):
        high = int(match.group(1)) if match.group(1) else None
        widths[clean(match.group(3))] = high
    match = re.search(r"\s" + re.escape(instance) + r"\s*\((.*?)\);", text, flags=re.S)
    if not match:
        raise SystemExit(f"derive_edit: instance {instance} not found in {path}")
    mapping = {}
    for pin in re.finditer(r"\.(\w+)\((.*?)\)\s*(?:,|$)", match.group(1), flags=re.S):
        port, expression = pin.group(1), pin.group(2).strip()
        high = widths.get(port)
        if expression.startswith("{"):
            parts = [clean(part) for part in expression.strip("{} ").split(",")]
        elif high is None:
            parts = [clean(expression)]
        else:
            parts = [f"{clean(expression)}[{bit}]" for bit in range(high, -1, -1)]
        if high is None:
            mapping[port] = parts[0]
        else:
            for bit in range(high + 1):
                mapping[f"{port}[{bit}]"] = parts[len(parts) - 1 - bit]
    return mapping


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self, instances, aliases, cells, prefix, states, ports=None, outside=None):
        self.ports = ports or {}
        self.outside = outside
        self.instances = instances
        self.aliases = aliases
        self.cells = cells
        self.prefix = prefix
        self.states = states
        self.driver = {}
        self.loads = {}
        self.values = {}
        self.functions = {}
        for name, (master, pins) in instances.items():
            if master not in cells:
                # Macros, taps and fill: every pin that drives a net is a free input
                cells[master] = {"pins": {}, "sequential": True, "black_box": True}
            for pin, net in pins.items():
                if cells[master].get("black_box"):
                    continue
                direction = cells[master]["pins"].get(pin, ("internal", None))[0]
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def register(self, name):
        return name[len(self.prefix):] if name.startswith(self.prefix) else None

    def resolve(self, net):
        while net in self.aliases and net not in self.driver:
            net = self.aliases[net]
        return net

    def value(self, net):
        net = self.resolve(net)
        if net in self.values:
            return self.values[net]
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return MASK
        if net not in self.driver and net in self.ports:
            self.values[net] = self.outside.value(self.ports[net])
            return self.values[net]
        if net not in self.driver:
            result = self.states.setdefault("port:" + net, random.getrandbits(PATTERNS))
            self.values[net] = result
            return result
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            name, pin = self.driver[current]
            master, pins = self.instances[name]
            cell = self.cells[master]
            if cell["sequential"]:
                state = self.states.setdefault(self.register(name) or name, random.getrandbits(PATTERNS))
                self.values[current] = state if pin == "Q" else MASK ^ state
                stack.pop()
                continue
            inputs = {}
            pending = []
            for input_pin, input_net in pins.items():
                if cell["pins"].get(input_pin, ("", None))[0] != "input":
                    continue
                resolved = self.resolve(input_net)
                if resolved in self.values:
                    inputs[input_pin] = self.values[resolved]
                elif resolved in ("1'b0", "1'h0"):
                    inputs[input_pin] = 0
                elif resolved in ("1'b1", "1'h1"):
                    inputs[input_pin] = MASK
                elif resolved not in self.driver:
                    inputs[input_pin] = self.value(resolved)
                    self.values[resolved] = inputs[input_pin]
                else:
                    pending.append(resolved)
            if pending:
                stack.extend(pending)
                continue
            key = (master, pin)
            if key not in self.functions:
                self.functions[key] = parse_function(cell["pins"][pin][1])
            self.values[current] = self.functions[key](inputs) & MASK
            stack.pop()
        return self.values[net]

    def cone(self, net, stop):
        """Combinational cells behind net, up to registers and ports."""
        found = set()
        todo = [self.resolve(net)]
        while todo:
            current = todo.pop()
            if current not in self.driver:
                continue
            name, _ = self.driver[current]
            master, pins = self.instances[name]
            if name in found or self.cells[master]["sequential"] or name in stop:
                continue
            found.add(name)
            for input_pin, input_net in pins.items():
                if self.cells[master]["pins"].get(input_pin, ("", None))[0] == "input":
                    todo.append(self.resolve(input_net))
        return found


# ----------------------------------------------------------------------------
# Edit
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True, help="routed slice netlist")
    parser.add_argument("--patched", required=True, help="patched slice synthesis")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--unit", default="u_address", help="instance of the changed unit")
    parser.add_argument("--module", default=r"module \\vlsu_address\$", help="its module in the synthesis")
    parser.add_argument("--out", required=True, help="edit list (JSON)")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    random.seed(arguments.seed)
    cells = read_liberty(arguments.liberty)
    states = {}

    routed_instances, routed_aliases = read_module(arguments.routed, r"module vlsu_slice\b")
    routed = Netlist(routed_instances, routed_aliases, cells, arguments.unit + "/", states)
    patched_instances, patched_aliases = read_module(arguments.patched, arguments.module)
    ports = port_map(arguments.patched, arguments.module, arguments.unit)
    patched = Netlist(patched_instances, patched_aliases, cells, "", states, ports, routed)

    # Registers of the unit, by the names that synthesis gave them
    registers = sorted(name for name, (master, _) in patched_instances.items() if cells[master]["sequential"])
    changed = []
    for register in registers:
        routed_name = arguments.unit + "/" + register
        if routed_name not in routed_instances:
            raise SystemExit(f"derive_edit: register {register} is not in the routed netlist")
        routed_net = routed_instances[routed_name][1].get("D")
        patched_net = patched_instances[register][1].get("D")
        if routed_net is None or patched_net is None:
            raise SystemExit(f"derive_edit: register {register} has no D pin")
        if routed.value(routed_net) != patched.value(patched_net):
            changed.append(register)
    print(f"derive_edit: {len(changed)} registers change: {' '.join(changed)}", file=sys.stderr)
    if not changed:
        raise SystemExit("derive_edit: no register changes; the patch is not applied")

    # Every combinational net of the unit in the routed netlist, by value
    by_value = {}

    def fanout(net):
        return len(routed.loads.get(net, []))

    def remember(net):
        net = routed.resolve(net)
        by_value.setdefault(routed.value(net), set()).add(net)

    cones = {}
    for name, (master, pins) in routed_instances.items():
        if cells[master]["sequential"] and name.startswith(arguments.unit + "/") and "D" in pins:
            cone = routed.cone(pins["D"], set())
            cones[name] = cone
            remember(pins["D"])
            for cone_cell in cone:
                cone_master, cone_pins = routed_instances[cone_cell]
                for pin, net in cone_pins.items():
                    if cells[cone_master]["pins"].get(pin, ("", None))[0] in ("input", "output"):
                        remember(net)
    best = {value: min(nets, key=lambda net: (fanout(net), net)) for value, nets in by_value.items()}

    added = []
    values = {}

    def add_cell(master, connections, output_pin, value, origin):
        index = len(added)
        new_net = f"eco_net_{index}"
        connections = dict(connections)
        connections[output_pin] = new_net
        added.append({"name": f"eco_cell_{index}", "master": master, "pins": connections, "from": origin})
        values[new_net] = value
        return new_net

    def value_of(net):
        return values[net] if net in values else routed.value(net)

    # Cells copied from the synthesis for each net that the routed one lacks
    mapped = {}

    def map_net(net):
        net = patched.resolve(net)
        if net in mapped:
            return mapped[net]
        value = patched.value(net)
        if value in best:
            mapped[net] = best[value]
            return mapped[net]
        if net not in patched.driver:
            raise SystemExit(f"derive_edit: net {net} has no driver and no routed equivalent")
        name, output_pin = patched.driver[net]
        master, pins = patched_instances[name]
        if cells[master]["sequential"]:
            raise SystemExit(f"derive_edit: register output {net} has no routed equivalent")
        connections = {}
        for pin, input_net in pins.items():
            if cells[master]["pins"].get(pin, ("", None))[0] == "input":
                connections[pin] = map_net(input_net)
        mapped[net] = add_cell(master, connections, output_pin, value, name)
        return mapped[net]

    reconnect = []
    for register in changed:
        new_net = map_net(patched_instances[register][1]["D"])
        if value_of(new_net) != patched.value(patched_instances[register][1]["D"]):
            raise SystemExit(f"derive_edit: edit of {register} does not give the patched function")
        reconnect.append({"register": arguments.unit + "/" + register, "pin": "D", "net": new_net,
                          "old_net": routed.resolve(routed_instances[arguments.unit + "/" + register][1]["D"])})

    # Routed cells left without loads
    remaining = {net: list(loads) for net, loads in routed.loads.items()}
    for item in reconnect:
        remaining[item["old_net"]] = [load for load in remaining[item["old_net"]]
                                      if load != (item["register"], "D")]
    added_loads = {}
    for cell in added:
        for pin, net in cell["pins"].items():
            if not net.startswith("eco_net_") and pin in cells[cell["master"]]["pins"] \
                    and cells[cell["master"]]["pins"][pin][0] == "input":
                added_loads[net] = added_loads.get(net, 0) + 1
    removed = []
    todo = [item["old_net"] for item in reconnect]
    while todo:
        net = todo.pop()
        if remaining.get(net) or added_loads.get(net) or net not in routed.driver:
            continue
        name, _ = routed.driver[net]
        master, pins = routed_instances[name]
        if cells[master]["sequential"] or name in removed:
            continue
        outputs = [output for pin, output in pins.items()
                   if cells[master]["pins"].get(pin, ("", None))[0] == "output"]
        if any(remaining.get(output) or added_loads.get(output) for output in outputs):
            continue
        removed.append(name)
        for pin, input_net in pins.items():
            if cells[master]["pins"].get(pin, ("", None))[0] == "input":
                input_net = routed.resolve(input_net)
                remaining[input_net] = [load for load in remaining.get(input_net, []) if load[0] != name]
                todo.append(input_net)

    lanes = {}
    for register in changed:
        match = re.match(r"address_(sum|carry)\[(\d)\]\[(\d+)\]", register)
        key = f"lane {match.group(2)} {match.group(1)}" if match else "other"
        lanes.setdefault(key, []).append(int(match.group(3)) + 6 if match else register)

    edit = {
        "unit": arguments.unit,
        "changed_registers": changed,
        "added": added,
        "reconnect": reconnect,
        "removed": sorted(removed),
        "summary": {
            "changed_registers": len(changed),
            "cells_added": len(added),
            "cells_removed": len(removed),
            "added_by_master": {},
            "removed_by_master": {},
            "changed_bits": {key: sorted(bits) for key, bits in lanes.items()},
        },
    }
    for cell in added:
        table = edit["summary"]["added_by_master"]
        table[cell["master"]] = table.get(cell["master"], 0) + 1
    for name in removed:
        table = edit["summary"]["removed_by_master"]
        master = routed_instances[name][0]
        table[master] = table.get(master, 0) + 1
    Path(arguments.out).write_text(json.dumps(edit, indent=1) + "\n")
    json.dump(edit["summary"], sys.stdout, indent=1)
    print()


if __name__ == "__main__":
    main()
