Simulation checks on the final netlists (final-sims-1)
======================================================

The scan shift, memory BIST and four-state reset checks ran on the final
netlists of both levels: the routed partition (``bev_partition.v``, sha256
``affdb30e81fff77b...``, chain files written with it) and the routed top
(``bev_pool.v``, sha256 ``87b01d630b8589a7...``, built at 01:05 with the
top segments of ``segments_after_tree.txt``). The checkout was commit
d40422a with the top's flow and record-merge changes still uncommitted in
the working tree. Each simulation used one thread, and every netlist run
read the kit's cell models without timing.

Scan shift
----------

``make scan-shift-partition`` shifts a random pattern through the eight
chains of the partition alone. ``make scan-shift-pool`` does the same
through the sixteen chains of the engine, each running through three
partitions and a top segment, with the three shift clocks pulsed 0.25 ns
high at 0, 1.667 and 3.333 ns of a 5 ns period. The expected length and
polarity of each chain come from the chain files, and a trace of the
netlist must agree with them flop by flop. The output must stay unknown one
period before the pattern's first bit arrives and then match every bit::

  PASS  chain  3  1098 flops, true, 65 bits checked
  PASS  chain  4  1097 flops, inverted, 66 bits checked
  SCAN SHIFT PARTITION PASS
  PASS  chain 11  4380 flops, true, 66 bits checked
  PASS  chain 15  4381 flops, inverted, 65 bits checked
  SCAN SHIFT POOL PASS

Every one of the 8 and 16 chains passed. Chains of odd length come out
inverted, as expected from the QN-only scan flop.

The fault ``SCAN_SHIFT_FAULT=tests/faults/scan_skip_flop.py`` reconnects
the scan input of flop 500 of partition chain 3 to the input of flop 499
in a copy of the netlist. Both levels fail on it, the partition on chain 3
and the top on chains 3 and 11, which run through that chain::

  FAIL  chain  3  4380 flops, true, 34 of 66 bits wrong
        simulation: output 1 one period before the pattern's first bit, expected x
        netlist: partition chain 3: 1097 flops, inverted; netlist has 1097 flops, chain file 1098; ...
  FAIL  chain 11  4380 flops, true, 34 of 66 bits wrong
  SCAN SHIFT POOL FAIL

As a further test, we swapped the group offsets in a scratch copy of the top
testbench so that data moved from an earlier group to a later one. Every
chain failed.

Memory BIST and reset
---------------------

``make bist-gates`` and ``make reset-xprop RESET_XPROP_DESIGN=gates`` now
take the final netlists by default (``CHECK_NETLISTS=synth`` selects the
synthesized ones). A missing netlist fails the check. Before the top was
routed, both printed ``netlist 'build/bev_pool/final/bev_pool.v' not
found`` and failed. Both benches hold ``test_mode`` and ``scan_en`` low::

  BIST MBIST_STATUS 0x00000002 after 21 polls, 2078 clk cycles from the start
  BIST TAP MBIST register 0x0004
  BIST GATES PASS
  XPROP 26545 samples checked, 0 failures
  RESET XPROP PASS

The random-start runs also passed with the earlier seed lists, seeds 1 and
2 for BIST and 1 to 3 for reset, on the same netlists. Both macro faults
(``stuck_bit.patch``, ``angle_stuck_bit.patch``) still fail BIST on the
routed netlists, which report every partition failing.

The first reset run on the routed top failed in two ways, and both faults
were in the testbench, not the design. First, ``scan_out`` was checked as a
control output. Once the chains are stitched, it shows the last register of
each chain, which in func mode is a data register without reset, so the
testbench no longer checks it. Second, the first engine ID read after a core
reset returned 0 without an error::

  XPROP FAIL at 880.300 ns: engine ID reads 0x00000000 after the core reset

The bridge had ended that read with PSLVERR, as it should while it still
sees the core in reset, but the testbench sampled PSLVERR 1 ns after the
edge that ended the transfer, by which time the flag had dropped. The RTL
at d40422a fails the same way. The testbench now samples PSLVERR together
with PRDATA. After the fix the read is refused once and then returns the
ID. The RTL faults ``bank_full_reset.patch`` and ``merge_valid_reset.patch``
still fail the RTL check.

Run times
---------

=======================================  ===========================  ==========  ===========
Target                                   Runs                         Time        Peak memory
=======================================  ===========================  ==========  ===========
``scan-shift-partition``                 one                          2.7 s       0.2 GB
``scan-shift-pool``                      one                          12 to 17 s  1.1 GB
``bist-gates``                           four-state, seed 1           208 s       4.3 GB
``reset-xprop RESET_XPROP_DESIGN=gates`` four-state, seed 1           199 s       4.3 GB
``reset-xprop`` (RTL)                    four-state, seeds 1 to 8     3.5 s       0.2 GB
=======================================  ===========================  ==========  ===========

A netlist run from a random two-state start takes about 200 s, against 5 s
for the four-state run, and peaks at 4.3 GB. The netlist runs therefore go
one at a time, with one seed by default. The RTL's runs go three at a time.

Not run
-------

The scan simulation checks shift only, without timing. Capture cycles and
hold at the crossings between stagger groups are left to shift-mode timing
in sign-off. No netlist run used more than one random seed by default.
