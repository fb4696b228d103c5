#!/usr/bin/env python3
"""Copies of a flat netlist for the equivalence check."""

import argparse
import re
import sys


def fail(message):
    sys.exit(f"equiv_netlist: {message}")


def drop_outputs(text, ports):
    # The port leaves the header and its declaration becomes a wire, so the
    # cells that drive it stay and nothing outside reads it.
    header = re.search(r"^module\s+\w+\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        fail("no module header")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            fail(f"no port {port} in the module header")
        names.remove(port)
        declaration = re.compile(rf"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?){re.escape(port)};", re.M)
        text, count = declaration.subn(rf"\1wire\2{port};", text)
        if count != 1:
            fail(f"expected one output declaration of {port}, found {count}")
    start, end = header.span(1)
    return text[:start] + ",\n    ".join(names) + text[end:]


# Gates swapped for a fault, each with the same pins
FAULT_SWAPS = {
    "AND2x2": "OR2x2",
    "AND2x4": "OR2x4",
    "OR2x2": "AND2x2",
    "OR2x4": "AND2x4",
    "XOR2x2": "XNOR2x2",
    "XNOR2x2": "XOR2x2",
}


def change_gate(text, instance):
    # The named instance, or else the first one with a listed swap, gets the
    # other function.
    cell = re.compile(r"^(\s*)(\w+?)(_ASAP7_75t_\w+)(\s+)(\S+)(\s*\()", re.M)
    for match in cell.finditer(text):
        base, name = match.group(2), match.group(5)
        if base not in FAULT_SWAPS or (instance and name != instance):
            continue
        changed = match.group(1) + FAULT_SWAPS[base] + match.group(3) + match.group(4) + name + match.group(6)
        print(f"fault: {name} {base}{match.group(3)} -> {FAULT_SWAPS[base]}{match.group(3)}", file=sys.stderr)
        return text[:match.start()] + changed + text[match.end():]
    fail(f"no gate to change{' named ' + instance if instance else ''}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--drop-output", action="append", default=[])
    parser.add_argument("--fault", action="store_true")
    parser.add_argument("--fault-instance", default="")
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()
    if args.drop_output:
        text = drop_outputs(text, args.drop_output)
    if args.fault:
        text = change_gate(text, args.fault_instance)
    with open(args.target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
