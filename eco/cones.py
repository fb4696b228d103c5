#!/usr/bin/env python3
"""Finds the registers whose next state a functional change alters, and writes
the database edits that carry their new logic into a routed layout.

Both synthesized netlists are read. A register's cone is the logic back from
its D pin to register outputs, ports and block pins (the leaves). Two cones are
compared by value over every leaf assignment (or 8,192 random ones where a cone
has more than 13 leaves), with leaves paired by register, port and pin name.
Registers of the new netlist that the old one lacks are added.
"""

import argparse
import gzip
import random
import re
import sys

RANDOM_VECTORS = 8192
EXHAUSTIVE_LEAVES = 13


# Liberty: each cell's pins, their directions and output functions
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth:
                brace = re.compile(r"[{}]").search(text, position)
                depth += 1 if brace.group() == "{" else -1
                position = brace.end()
            body = text[start:position]
            sequential = re.search(r"\n\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(", body) is not None
            pins = {}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_start = pin.end()
                pin_end = body.find("\n    pin", pin_start)
                pin_body = body[pin_start:pin_end if pin_end > 0 else len(body)]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                      function.group(1) if function else None)
            outputs = [function for direction, function in pins.values() if direction == "output"]
            logic = not sequential and bool(outputs) and all(outputs)
            cells[name] = {"sequential": sequential, "logic": logic, "pins": pins}
    return cells


# Structural netlist: instances with their pin connections
def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    ports = {}
    for direction, width, names in re.findall(r"\n\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", text):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    instances = {}
    pattern = re.compile(r"\n\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S)
    for cell, name, body in pattern.findall(text):
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", body):
            connections[pin] = net.strip().lstrip("\\")
        instances[name.lstrip("\\")] = (cell, connections)
    return ports, instances


def register_base(name):
    return name.split("$", 1)[0]


class Design:
    def __init__(self, netlist, cells):
        self.ports, self.instances = read_netlist(netlist)
        self.cells = cells
        self.driver = {}
        self.loads = {}
        for name, (cell, connections) in self.instances.items():
            pins = cells.get(cell, {"pins": {}})["pins"]
            for pin, net in connections.items():
                direction = pins.get(pin, ("input", None))[0] if cell in cells else None
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.registers = {}
        for name, (cell, connections) in self.instances.items():
            if cell in cells and cells[cell]["sequential"] and "D" in connections:
                self.registers[register_base(name)] = name

    def is_logic(self, instance):
        cell = self.instances[instance][0]
        return cell in self.cells and self.cells[cell]["logic"]

    # Leaf key of a net, or None where a logic cell drives it
    def leaf(self, net):
        if net in self.driver:
            instance, pin = self.driver[net]
            if self.is_logic(instance):
                return None
            if instance in self.instances and self.cells.get(self.instances[instance][0], {}).get("sequential"):
                return ("register", register_base(instance), pin)
            return ("pin", instance, pin)
        if net in self.ports:
            return ("port", net)
        raise SystemExit(f"cones: net {net} has no driver and is no port")

    # Logic cells from a net back to the leaves, in order from the leaves
    def cone(self, net):
        order, seen, leaves = [], set(), {}
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            key = self.leaf(current)
            if key is not None:
                leaves[current] = key
                continue
            instance = self.driver[current][0]
            if expanded:
                if instance not in seen:
                    seen.add(instance)
                    order.append(instance)
                continue
            if instance in seen:
                continue
            stack.append((current, True))
            cell, connections = self.instances[instance]
            for pin, input_net in connections.items():
                if self.cells[cell]["pins"].get(pin, ("input",))[0] == "input":
                    stack.append((input_net, False))
        return order, leaves

    def evaluate(self, net, values, mask):
        order, leaves = self.cone(net)
        level = {leaf_net: values[key] for leaf_net, key in leaves.items()}
        for instance in order:
            cell, connections = self.instances[instance]
            for pin, (direction, function) in self.cells[cell]["pins"].items():
                if direction != "output" or pin not in connections:
                    continue
                inputs = {name: level[connections[name]] for name, (kind, _) in self.cells[cell]["pins"].items()
                          if kind == "input" and name in connections}
                level[connections[pin]] = evaluate_function(function, inputs, mask)
        return level[net]


def evaluate_function(function, inputs, mask):
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda match: f"inputs['{match.group(1)}']", expression)
    return eval(expression, {"inputs": inputs}) & mask


def compare(old, new, base, seed):
    new_order, new_leaves = new.cone(new.instances[new.registers[base]][1]["D"])
    old_order, old_leaves = old.cone(old.instances[old.registers[base]][1]["D"])
    keys = sorted(set(new_leaves.values()) | set(old_leaves.values()))
    if len(keys) <= EXHAUSTIVE_LEAVES:
        count = 1 << len(keys)
        values = {}
        for index, key in enumerate(keys):
            pattern = 0
            for vector in range(count):
                if vector >> index & 1:
                    pattern |= 1 << vector
            values[key] = pattern
    else:
        count = RANDOM_VECTORS
        generator = random.Random(f"{seed}:{base}")
        values = {key: generator.getrandbits(count) for key in keys}
    mask = (1 << count) - 1
    same = new.evaluate(new.instances[new.registers[base]][1]["D"], values, mask) == \
        old.evaluate(old.instances[old.registers[base]][1]["D"], values, mask)
    return same, new_order, new_leaves, len(keys) <= EXHAUSTIVE_LEAVES, old_order


def common_prefix(first, second):
    length = 0
    while length < min(len(first), len(second)) and first[length] == second[length]:
        length += 1
    return first[:length]


def tcl_string(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="release netlist from synthesis")
    parser.add_argument("--new", required=True, help="netlist of the patched RTL from synthesis")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--scope", default="", help="instance prefix whose registers are compared")
    parser.add_argument("--prefix", default="eco1", help="prefix of new cell and net names")
    parser.add_argument("--tcl", required=True, help="database edits to write")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    old = Design(arguments.old, cells)
    new = Design(arguments.new, cells)
    unknown = sorted({cell for cell, _ in new.instances.values() if cell not in cells} -
                     {cell for cell, _ in old.instances.values() if cell not in cells})
    if unknown:
        raise SystemExit(f"cones: cells without Liberty in the new netlist only: {' '.join(unknown)}")

    scoped = sorted(base for base in new.registers if base.startswith(arguments.scope))
    changed, added, exact = [], [], 0
    cones = {}
    old_logic = set()
    for base in scoped:
        if base not in old.registers:
            added.append(base)
            continue
        same, order, leaves, exhaustive, old_order = compare(old, new, base, arguments.prefix)
        exact += exhaustive
        if not same:
            changed.append(base)
            cones[base] = (order, leaves)
            old_logic.update(old_order)
    missing = sorted(base for base in old.registers if base.startswith(arguments.scope) and base not in new.registers)
    if missing:
        raise SystemExit(f"cones: registers gone from the new netlist: {' '.join(missing)}")
    for base in added:
        cones[base] = new.cone(new.instances[new.registers[base]][1]["D"])

    # Logic to create: the union of the cones, each cell once
    logic, leaves = [], {}
    for base in changed + added:
        order, cone_leaves = cones[base]
        for instance in order:
            if instance not in logic:
                logic.append(instance)
        leaves.update(cone_leaves)
    internal = {}
    for instance in logic:
        cell, connections = new.instances[instance]
        for pin, net in connections.items():
            if net not in leaves and net not in internal:
                internal[net] = f"{arguments.prefix}_net_{len(internal)}"
    for base in added:
        instance = new.registers[base]
        for pin, net in new.instances[instance][1].items():
            if pin != "CLK" and net not in leaves and net not in internal:
                internal[net] = f"{arguments.prefix}_net_{len(internal)}"

    with open(arguments.tcl, "w") as out:
        out.write(f"# Generated by eco/cones.py from {arguments.old} and {arguments.new}; do not edit\n")
        out.write("set eco_changed {" + " ".join(tcl_string(base) for base in changed) + "}\n")
        out.write("set eco_added_registers [list]\n")
        for base in added:
            instance = new.registers[base]
            cell, connections = new.instances[instance]
            siblings = [other_base for other_base, other in new.registers.items()
                        if other_base in old.registers and new.instances[other][1].get("CLK") == connections["CLK"]]
            sibling = max(siblings, key=lambda other: (len(common_prefix(other, base)), other), default=None)
            if sibling is None:
                raise SystemExit(f"cones: no register of the release shares the clock of {base}")
            pins = " ".join(f"{pin} {tcl_string(internal.get(net, ''))}" for pin, net in connections.items()
                            if pin != "CLK" and net in internal)
            leaf_pins = " ".join(f"{pin} {tcl_string(' '.join(leaves[net]))}" for pin, net in connections.items()
                                 if pin != "CLK" and net in leaves)
            out.write(f"lappend eco_added_registers [list {tcl_string(instance)} {cell} {tcl_string(sibling)} "
                      f"[list {pins}] [list {leaf_pins}]]\n")
        out.write("set eco_nets {" + " ".join(sorted(internal.values(), key=lambda n: int(n.rsplit('_', 1)[1])))
                  + "}\n")
        out.write("set eco_cells [list]\n")
        for number, instance in enumerate(logic):
            cell, connections = new.instances[instance]
            pins = " ".join(f"{pin} {tcl_string(internal[net])}" for pin, net in connections.items()
                            if net in internal)
            leaf_pins = " ".join(f"{pin} {tcl_string(' '.join(leaves[net]))}" for pin, net in connections.items()
                                 if net in leaves)
            out.write(f"lappend eco_cells [list {arguments.prefix}_cell_{number} {cell} [list {pins}] "
                      f"[list {leaf_pins}]]\n")
        out.write("set eco_roots [list]\n")
        for base in changed:
            root = new.instances[new.registers[base]][1]["D"]
            target = internal[root] if root in internal else None
            if target is None:
                out.write(f"lappend eco_roots [list {tcl_string(base)} leaf {tcl_string(' '.join(leaves[root]))}]\n")
            else:
                out.write(f"lappend eco_roots [list {tcl_string(base)} net {tcl_string(target)}]\n")

    with open(arguments.report, "w") as out:
        out.write(f"registers compared under '{arguments.scope}': {len(scoped) - len(added)} "
                  f"({exact} exhaustively, the rest on {RANDOM_VECTORS} random vectors)\n")
        out.write(f"changed: {len(changed)}\n")
        for base in changed:
            out.write(f"  {base}: {len(cones[base][0])} cells, leaves "
                      f"{' '.join(sorted(':'.join(key[1:]) for key in set(cones[base][1].values())))}\n")
        out.write(f"added registers: {len(added)}\n")
        for base in added:
            out.write(f"  {base} ({new.instances[new.registers[base]][0]})\n")
        out.write(f"cells to create: {len(logic)}, nets to create: {len(internal)}\n")
        out.write(f"cells of the changed registers' cones in the release netlist: {len(old_logic)}\n")
    print(open(arguments.report).read(), end="")
    if not changed and not added:
        print("cones: the netlists have the same registers and next states", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
