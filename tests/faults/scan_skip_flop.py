#!/usr/bin/env python3
"""Deliberate test bug: one flop of a partition chain is bypassed in a copy of the netlist.

The flop at POSITION of CHAIN takes its scan input from the net that feeds the
flop before it, so that flop drops out and the chain is one flop short. The
scan shift check must fail on this chain (and on the top chains through it).
Usage: scan_skip_flop.py NETLIST ORDER_FILE [CHAIN [POSITION]]; NETLIST is changed in place.
"""

import re
import sys


def statement(text, name):
    plain = re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name)
    pattern = re.escape(name) + r"\s" if plain else re.escape("\\" + name) + r" "
    found = list(re.finditer(r"\s" + pattern, text))
    if len(found) != 1:
        raise ValueError(f"instance {name} found {len(found)} times")
    end = text.index(";", found[0].end())
    return found[0].end(), end


def scan_input(text, span):
    found = re.search(r"\.SI\((.*?)\)", text[span[0]:span[1]])
    if not found:
        raise ValueError("instance has no SI connection")
    return found


def main():
    netlist = sys.argv[1]
    order_file = sys.argv[2]
    chain = int(sys.argv[3]) if len(sys.argv) > 3 else 3
    position = int(sys.argv[4]) if len(sys.argv) > 4 else 500

    with open(order_file) as table:
        flops = [line.split(None, 1)[1].strip().replace("\\", "")
                 for line in table if line.split(None, 1)[0] == str(chain)]
    previous, target = flops[position - 1], flops[position]

    with open(netlist) as source:
        text = source.read()
    previous_net = scan_input(text, statement(text, previous)).group(1)
    span = statement(text, target)
    connection = scan_input(text, span)
    start = span[0] + connection.start(1)
    end = span[0] + connection.end(1)
    text = text[:start] + previous_net + text[end:]
    with open(netlist, "w") as result:
        result.write(text)
    print(f"fault: chain {chain} flop {position} ({target}) takes SI from {previous_net.strip()}, "
          f"bypassing {previous}")


if __name__ == "__main__":
    main()
