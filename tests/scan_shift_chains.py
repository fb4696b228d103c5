#!/usr/bin/env python3
"""Scan chains traced through the final netlists and held against the flow's chain files."""

import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
PARTITIONS = {0: ["u_part2", "u_part1", "u_part0"], 1: ["u_part5", "u_part4", "u_part3"]}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = {}
        self.aliases = {}


def clean(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    with open(path) as source:
        text = re.sub(r"//[^\n]*", "", source.read())
    tokens = TOKEN.findall(text)
    modules = {}
    module = None
    position = 0

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def reference():
        # One net, a bit of a bus, a constant or a concatenation, as a list of bits
        token = take()
        if token == "{":
            bits = []
            while True:
                bits += reference()
                token = take()
                if token == "}":
                    return bits
        name = clean(token)
        if position < len(tokens) and tokens[position] == "[":
            take()
            index = take()
            if tokens[position] == ":":
                raise ValueError(f"{path}: part select of {name} in a connection")
            take()
            name = f"{name}[{index}]"
        return [name]

    while position < len(tokens):
        token = take()
        if token == "module":
            module = Module(clean(take()))
            modules[module.name] = module
            while take() != ";":
                pass
        elif token == "endmodule":
            module = None
        elif token in ("input", "output", "inout", "wire"):
            width = None
            if tokens[position] == "[":
                take()
                msb = int(take())
                take()
                lsb = int(take())
                take()
                width = (msb, lsb)
            while True:
                name = clean(take())
                if token != "wire":
                    module.ports[name] = (token, width)
                if take() == ";":
                    break
        elif token == "assign":
            target = reference()
            take()
            source = reference()
            take()
            for left, right in zip(target, source):
                module.aliases[left] = right
        else:
            cell = token
            name = clean(take())
            take()
            pins = {}
            while True:
                token = take()
                if token == ")":
                    break
                if token == ",":
                    continue
                pin = take()
                take()
                if tokens[position] == ")":
                    take()
                    pins[pin] = []
                    continue
                pins[pin] = reference()
                take()
            take()
            module.instances[name] = (cell, pins)
    return modules


def bus_bits(cell_ports, pin, bits):
    direction, width = cell_ports[pin]
    if width is None:
        return {pin: bits[0]}
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return {f"{pin}[{index}]": bit for index, bit in zip(range(msb, lsb + step, step), bits)}


class Tracer:
    """Walks a scan path backwards, from a net to the port that feeds it."""

    def __init__(self, module, partition=None, partition_chains=None):
        self.module = module
        self.drivers = {}
        self.loads = {}
        for name, (cell, pins) in module.instances.items():
            if partition is not None and cell == partition.name:
                for pin, bits in pins.items():
                    for port, net in bus_bits(partition.ports, pin, bits).items():
                        if partition.ports[port.split("[")[0]][0] == "output":
                            self.drivers[net] = (name, port)
                        elif port.startswith("scan_in["):
                            self.loads[(name, port)] = net
                continue
            for pin, bits in pins.items():
                if pin in ("Y", "QN") and bits:
                    self.drivers[bits[0]] = (name, pin)
        self.partition_chains = partition_chains

    def trace(self, net, source):
        """Returns the path in shift order (flop names and partition crossings) and its polarity."""
        path = []
        inversions = 0
        seen = set()
        while True:
            net = self.module.aliases.get(net, net)
            if net == source:
                break
            if net in seen:
                raise ValueError(f"loop at net {net}")
            seen.add(net)
            if net not in self.drivers:
                raise ValueError(f"net {net} has no buffer, inverter, scan flop or partition driver")
            name, pin = self.drivers[net]
            cell, pins = self.module.instances[name]
            if self.partition_chains is not None and pin.startswith("scan_out["):
                chain = int(pin[len("scan_out["):-1])
                path.append((name, chain))
                inversions += self.partition_chains[chain][1]
                net = self.loads[(name, f"scan_in[{chain}]")]
            elif cell.startswith(("BUF", "HB")) and pin == "Y":
                net = pins["A"][0]
            elif cell.startswith("INV") and pin == "Y":
                inversions += 1
                net = pins["A"][0]
            elif cell.startswith("SDFH") and pin == "QN":
                inversions += 1
                path.append(name)
                net = pins["SI"][0]
            else:
                raise ValueError(f"scan path goes through {name} ({cell}/{pin})")
        path.reverse()
        return path, inversions % 2


def read_chain_file(path):
    chains = {}
    with open(path) as table:
        for line in table:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 6:
                raise ValueError(f"{path}: unparsed line: {line.rstrip()}")
            chains[int(fields[0])] = (fields[1], fields[2], int(fields[3]), int(fields[4]))
    return chains


def read_order_file(path):
    order = {}
    with open(path) as table:
        for line in table:
            fields = line.split(None, 1)
            if len(fields) != 2:
                raise ValueError(f"{path}: unparsed line: {line.rstrip()}")
            order.setdefault(int(fields[0]), []).append(fields[1].strip().replace("\\", ""))
    return order


def compare(kind, index, files, ends, order, flops, inverted):
    problems = []
    source, sink, length, file_inverted = files
    if (source, sink) != ends:
        problems.append(f"chain file runs from {source} to {sink}, expected {ends[0]} to {ends[1]}")
    if len(order) != length:
        problems.append(f"order file lists {len(order)} flops, chain file {length}")
    if len(flops) != length:
        problems.append(f"netlist has {len(flops)} flops, chain file {length}")
    if inverted != file_inverted:
        problems.append(f"netlist polarity {'inverted' if inverted else 'true'}, chain file "
                        f"{'inverted' if file_inverted else 'true'}")
    for position, (expected, found) in enumerate(zip(order, flops)):
        if expected != found:
            problems.append(f"flop {position} is {found} in the netlist, {expected} in the order file")
            break
    status = "FAIL" if problems else "pass"
    print(f"trace {status} {kind} {index}: {len(flops)} flops, "
          f"{'inverted' if inverted else 'true'}{'; ' + '; '.join(problems) if problems else ''}")
    return not problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--chains-order", required=True)
    parser.add_argument("--pool-netlist")
    parser.add_argument("--segments")
    parser.add_argument("--segments-order")
    parser.add_argument("--options", required=True)
    arguments = parser.parse_args()

    chain_files = read_chain_file(arguments.chains)
    chain_orders = read_order_file(arguments.chains_order)
    if sorted(chain_files) != list(range(8)):
        raise ValueError(f"{arguments.chains}: chains {sorted(chain_files)}, expected 0 to 7")
    partition_chains = {j: (files[2], files[3]) for j, files in chain_files.items()}

    # Expected figures, from the chain files alone
    options = []
    if arguments.pool_netlist is None:
        for j in range(8):
            length, inverted = partition_chains[j]
            options.append(f"+length_{j}={length} +inverted_{j}={inverted}")
    else:
        segment_files = read_chain_file(arguments.segments)
        segment_orders = read_order_file(arguments.segments_order)
        if sorted(segment_files) != list(range(16)):
            raise ValueError(f"{arguments.segments}: segments {sorted(segment_files)}, expected 0 to 15")
        for j in range(16):
            length = segment_files[j][2] + 3 * partition_chains[j % 8][0]
            inverted = (segment_files[j][3] + 3 * partition_chains[j % 8][1]) % 2
            options.append(f"+length_{j}={length} +inverted_{j}={inverted}")
    with open(arguments.options, "w") as option_file:
        option_file.write("\n".join(options) + "\n")
    for line in options:
        print(f"expect {line}")

    # Netlist traces
    passed = True
    modules = read_netlist(arguments.partition_netlist)
    partition = modules.get("bev_partition")
    if partition is None:
        raise ValueError(f"{arguments.partition_netlist} has no module bev_partition")
    tracer = Tracer(partition)
    for j in range(8):
        try:
            flops, inverted = tracer.trace(f"scan_out[{j}]", f"scan_in[{j}]")
        except ValueError as problem:
            print(f"trace FAIL partition chain {j}: {problem}")
            passed = False
            continue
        passed &= compare("partition chain", j, chain_files[j], (f"scan_in[{j}]", f"scan_out[{j}]"),
                          chain_orders.get(j, []), flops, inverted)

    if arguments.pool_netlist is not None:
        modules = read_netlist(arguments.pool_netlist)
        pool = modules.get("bev_pool")
        if pool is None:
            raise ValueError(f"{arguments.pool_netlist} has no module bev_pool")
        tracer = Tracer(pool, partition, partition_chains)
        for j in range(16):
            try:
                path, inverted = tracer.trace(f"scan_out[{j}]", f"scan_in[{j}]")
            except ValueError as problem:
                print(f"trace FAIL chain {j}: {problem}")
                passed = False
                continue

            # Partitions in plan order, then the top segment
            crossings = [step for step in path if isinstance(step, tuple)]
            expected = [(name, j % 8) for name in PARTITIONS[j // 8]]
            if path[:3] != expected:
                print(f"trace FAIL chain {j}: runs through {crossings} before its first top flop, "
                      f"expected {expected}")
                passed = False
                continue
            flops = path[3:]
            segment_inverted = (inverted - 3 * partition_chains[j % 8][1]) % 2
            ends = (f"{expected[-1][0]}/scan_out[{j % 8}]", f"scan_out[{j}]")
            passed &= compare("top segment", j, segment_files[j], ends, segment_orders.get(j, []),
                              flops, segment_inverted)

    print(f"trace {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, IndexError) as problem:
        print(f"trace FAIL: {problem}")
        sys.exit(1)
