Targets check and netlist simulations on bev_pool-final-30 (targets-5, final-sims-5)
====================================================================================

Both come from one run of the test command (``make ci``) on a clean clone of
commit 7c22716, whose flow rebuilt the partition and the top from an empty
``build/``. The top it built is bev_pool-final-30: the same routed setup
(+10.9 ps) and hold (+12.0 ps), flat timing and edge offsets as the
development build (runs flat-timing-11 and edge-offsets-11).

Targets (``make targets``). The one FAIL line is the check's own run on a copy
of the partition with a wire added on M7, which must fail and did. Output::

  FAIL  signal-layers          highest M7 over 60926 routed nets, limit M1 to M6 (shapes: M1 347160, M2 824908, M3 553262, M4 251895, M5 207100, M6 57693, M7 1)
  PASS  cell-classes           54205 logic, 3639 tap, 73886 fill and decap, 13 macro instances, none unclassified
  PASS  slvt-logic             17.01% (9221 of 54205), limit at most 32%
  PASS  slvt-all               14.58% (19210 of 131730), limit at most 32%
  PASS  utilization            69.13% = (7996.1 cells with taps + 19034.4 macros) / 39099.6 core um2, limit at least 66% (a floor, since the die may be no larger than 66% gives)
  PASS  signal-layers          highest M6 over 60926 routed nets, limit M1 to M6 (shapes: M1 347160, M2 824908, M3 553263, M4 251895, M5 207100, M6 57693)
  PASS  pin-layers             highest M5, limit M1 to M6 (shapes: M5 641)
  PASS  supply-layers          highest M6, limit M6 (shapes: M1 2606, M2 16950, M3 43032, M4 38156, M5 26850, M6 3000)
  TARGETS PASS
  PASS  cell-classes           76361 logic, 4398 tap, 204168 fill and decap, 6 macro instances, none unclassified
  PASS  slvt-logic             16.37% (12499 of 76361), limit at most 32%
  PASS  slvt-all               14.26% (40628 of 284927), limit at most 32%
  NOTE  utilization            82.32% = (12357.3 cells with taps + 245223.9 macros) / 312918.3 core um2, no limit (the specification sets it for the partitions)
  PASS  channels               widest 9.990 um of 7, limit at most 10 um
  PASS  signal-layers          highest M7 over 78658 routed nets, limit M1 to M7 (shapes: M1 432642, M2 1269623, M3 949811, M4 545517, M5 360636, M6 188654, M7 67879)
  PASS  pin-layers             highest M6, limit M1 to M7 (shapes: M4 276, M5 130, M6 275)
  PASS  supply-layers          highest M9, limit M9 (shapes: M1 498, M2 37101, M3 109809, M4 73206, M5 42150, M6 43089, M7 74747, M8 52746, M9 17688)
  PASS  supply-mesh            VDD and VSS both on M8 and M9, required
  TARGETS PASS

Netlist simulations (``make final-sims``): scan shift through every chain of
the partition (8) and the top (16), the memory BIST on the final netlists, and
the four-state reset check, whose run with ``rst_n`` released first stays a
listed miss (``pready`` unknown). Summary lines of that run::

  SCAN SHIFT PARTITION PASS
  SCAN SHIFT POOL PASS
  2 runs, 0 listed misses, 219.7 s in all
  BIST GATES PASS
  miss  four_state_core_first      4.2 s  listed miss, build/checks/reset_xprop_gates_final/four_state_core_first.log
  3 runs, 1 listed misses, 207.4 s in all
  RESET XPROP PASS

The memory BIST's fault run (``make bist-gates
BIST_GATES_FAULT=tests/faults/stuck_bit.patch``) was run on the same clone
after the test command and failed, as it must (every partition reports
MBIST_FAIL).
