#!/usr/bin/env python3
"""eco/cones.py with one rule more: a register whose new cone reads a register
that the release netlist lacks counts as changed.

cones.py compares a cone of more than 13 leaves on 8,192 random vectors. The
BIST control's refused reads the new refused_in_check only where the check
passes, which takes 18 partition status bits at one value each, so random
vectors reach it once in 2^18 and see refused's next state unchanged.
"""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cones  # noqa: E402

compare_by_value = cones.compare


def compare(old, new, base, seed):
    same, order, leaves, exhaustive, old_order = compare_by_value(old, new, base, seed)
    reads_new = any(key[0] == "register" and key[1] not in old.registers for key in leaves.values())
    return same and not reads_new, order, leaves, exhaustive, old_order


cones.compare = compare

if __name__ == "__main__":
    cones.main()
