#!/usr/bin/env python3
"""Scan chains traced through the final netlists and held against the scan chain files."""

import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
PARTITIONS = {0: ["u_part2", "u_part1", "u_part0"], 1: ["u_part5", "u_part4", "u_part3"]}
GROUPS = {"u_part0": 0, "u_part3": 0, "u_part1": 1, "u_part4": 1, "u_part2": 2, "u_part5": 2}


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
        """Returns the path from source to net and the polarity at net.

        The path holds each flop with the polarity of the value it holds, and
        each partition crossing with the polarity at its scan input.
        """
        steps = []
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
                if chain not in self.partition_chains:
                    raise ValueError(f"{name}/{pin} is no partition chain")
                steps.append(("block", name, chain))
                net = self.loads[(name, f"scan_in[{chain}]")]
            elif cell.startswith(("BUF", "HB")) and pin == "Y":
                net = pins["A"][0]
            elif cell.startswith("INV") and pin == "Y":
                steps.append(("invert",))
                net = pins["A"][0]
            elif cell.startswith("SDFH") and pin == "QN":
                steps.append(("flop", name))
                net = pins["SI"][0]
            else:
                raise ValueError(f"scan path goes through {name} ({cell}/{pin})")

        path = []
        inverted = 0
        for step in reversed(steps):
            if step[0] == "invert":
                inverted ^= 1
            elif step[0] == "flop":
                path.append(("flop", step[1], inverted))
                inverted ^= 1
            else:
                chain = self.partition_chains[step[2]]
                path.append(("block", step[1], step[2], chain["length"], inverted))
                inverted ^= chain["inverted"]
        return path, inverted


def polarity(word, where):
    if word not in ("true", "inverted"):
        raise ValueError(f"{where}: polarity {word}")
    return int(word == "inverted")


def polarity_name(inverted):
    return "inverted" if inverted else "true"


def read_chain_file(path, count):
    """Chains of one level from its scan chain file, each with its records in shift order."""
    chains = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            where = f"{path}:{number}"
            kind = fields[0]
            if kind == "chain" and len(fields) == 7:
                chains[int(fields[1])] = {"ports": (fields[2], fields[3]), "length": int(fields[4]),
                                          "inverted": polarity(fields[5], where), "clocks": fields[6],
                                          "records": [], "next": 0}
                continue
            if kind not in ("flop", "block") or len(fields) != (7 if kind == "flop" else 9):
                raise ValueError(f"{where}: unparsed line: {line.rstrip()}")
            chain = chains.get(int(fields[1]))
            if chain is None:
                raise ValueError(f"{where}: record before its chain line")
            if int(fields[2]) != chain["next"]:
                raise ValueError(f"{where}: position {fields[2]}, expected {chain['next']}")
            if kind == "flop":
                chain["records"].append((("flop", fields[3], polarity(fields[4], where)), fields[5], fields[6]))
                chain["next"] += 1
            else:
                length = int(fields[5])
                chain["records"].append((("block", fields[3], int(fields[4]), length, polarity(fields[6], where)),
                                         fields[7], fields[8]))
                chain["next"] += length
    if sorted(chains) != list(range(count)):
        raise ValueError(f"{path}: chains {sorted(chains)}, expected 0 to {count - 1}")
    for index, chain in chains.items():
        if chain["next"] != chain["length"]:
            raise ValueError(f"{path}: chain {index} has records for {chain['next']} flops, "
                             f"its chain line {chain['length']}")
        clocks = [record[1] for record in chain["records"]]
        clocks = [clock for position, clock in enumerate(clocks) if position == 0 or clocks[position - 1] != clock]
        if ",".join(clocks) != chain["clocks"]:
            raise ValueError(f"{path}: chain {index} lists clocks {chain['clocks']}, its records {','.join(clocks)}")
    return chains


def describe(step):
    if step[0] == "flop":
        return f"{step[1]} ({polarity_name(step[2])})"
    return f"{step[1]} chain {step[2]} of {step[3]} flops ({polarity_name(step[4])} at its input)"


def compare(kind, index, chain, ends, path, inverted, plan_problems=()):
    problems = list(plan_problems)
    length = sum(1 if step[0] == "flop" else step[3] for step in path)
    if chain["ports"] != ends:
        problems.append(f"chain file runs from {chain['ports'][0]} to {chain['ports'][1]}, "
                        f"expected {ends[0]} to {ends[1]}")
    if length != chain["length"]:
        problems.append(f"netlist has {length} flops, chain file {chain['length']}")
    if inverted != chain["inverted"]:
        problems.append(f"netlist polarity {polarity_name(inverted)}, chain file {polarity_name(chain['inverted'])}")
    records = [record[0] for record in chain["records"]]
    for position, (expected, found) in enumerate(zip(records, path)):
        if expected != found:
            problems.append(f"step {position} is {describe(found)} in the netlist, {describe(expected)} "
                            f"in the chain file")
            break
    else:
        if len(records) != len(path):
            problems.append(f"netlist has {len(path)} steps, chain file {len(records)}")
    status = "FAIL" if problems else "pass"
    print(f"trace {status} {kind} {index}: {length} flops, "
          f"{polarity_name(inverted)}{'; ' + '; '.join(problems) if problems else ''}")
    return not problems


def plan_problems(j, chain):
    """The top chain's partitions, clocks and groups against the plan."""
    problems = []
    records = chain["records"]
    expected = [(name, j % 8) for name in PARTITIONS[j // 8]]
    found = [(record[0][1], record[0][2]) for record in records if record[0][0] == "block"]
    first = [(record[0][1], record[0][2]) for record in records[:3] if record[0][0] == "block"]
    if first != expected or found != expected:
        problems.append(f"chain file runs through {found}, expected {expected} before the top's flops")
    for record in records:
        step, clock, group = record
        if step[0] == "block":
            want = GROUPS[step[1]]
        else:
            want = 0
        if (clock, group) != (f"shift_clk{want}", str(want)):
            problems.append(f"chain file clocks {step[1]} on {clock} in group {group}, expected group {want}")
            break
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--partition-chains", required=True)
    parser.add_argument("--pool-netlist")
    parser.add_argument("--pool-chains")
    parser.add_argument("--options", required=True)
    arguments = parser.parse_args()

    partition_chains = read_chain_file(arguments.partition_chains, 8)
    pool_chains = None
    if arguments.pool_netlist is not None:
        pool_chains = read_chain_file(arguments.pool_chains, 16)

    # Expected figures, from the chain file of the level alone
    options = []
    for j, chain in sorted((pool_chains or partition_chains).items()):
        options.append(f"+length_{j}={chain['length']} +inverted_{j}={chain['inverted']}")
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
            path, inverted = tracer.trace(f"scan_out[{j}]", f"scan_in[{j}]")
        except ValueError as problem:
            print(f"trace FAIL partition chain {j}: {problem}")
            passed = False
            continue
        clocks = {(record[1], record[2]) for record in partition_chains[j]["records"]}
        problems = [] if clocks == {("clk", "-")} else [f"chain file clocks {sorted(clocks)}, expected clk"]
        passed &= compare("partition chain", j, partition_chains[j], (f"scan_in[{j}]", f"scan_out[{j}]"),
                          path, inverted, problems)

    if pool_chains is not None:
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
            passed &= compare("chain", j, pool_chains[j], (f"scan_in[{j}]", f"scan_out[{j}]"), path, inverted,
                              plan_problems(j, pool_chains[j]))

    print(f"trace {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, IndexError) as problem:
        print(f"trace FAIL: {problem}")
        sys.exit(1)
