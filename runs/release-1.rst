Release run release-1 (commit bc8eb71)
======================================

The release run for 1.0 took a clean clone of commit ``bc8eb71`` with an
empty ``build/`` and ran::

  make signoff SIGNOFF_WHOLE_FLAGS=--release

That is ``make signoff`` with both whole sign-off runs under the release bars
(``signoff run signoff/bev_partition.toml --release`` and ``signoff run
signoff/bev_pool.toml --release``). It rebuilds both levels from the RTL,
runs the two whole sign-offs, the shift power and IR runs of both levels, the
scan shift, memory BIST and reset simulations on the final netlists, flat
timing, the edge offsets, the targets check and the floorplan check. On the
same clone, ``make handoff``, the memory BIST fault run (``make bist-gates
BIST_GATES_FAULT=tests/faults/stuck_bit.patch``) and ``make reports``
followed. The runs are named partition-release-1 and bev_pool-release-1 for
the two whole sign-offs, and release-1 for the rest.

Attempt that was stopped
------------------------

The first attempt stood in a folder beside which the sign-off command found
no limits lock to compare, so the partition's release run gave ``N/A lock``
(SIGNOFF PASS with 29 checks). It was stopped as the top's run began, and
started again in a folder where the lock is found. Nothing was rebuilt:
every stage stamp matched, and the second attempt went straight to sign-off.
Every figure below is from the second attempt.

Times
-----

==========================================  =====  =====  =======
Step                                        Start  End    Minutes
==========================================  =====  =====  =======
Build, both levels to GDS and final timing  00:40  01:06  26
Partition whole sign-off (--release)        01:21  01:38  17
Top whole sign-off (--release)              01:38  02:32  54
Partition shift power and IR                02:32  02:42  10
Top shift power and IR                      02:42  03:01  19
Netlist simulations, flat timing, offsets,  03:01  03:11  10
targets, floorplan check
==========================================  =====  =====  =======

Times are UTC on 2026-12-24. Two CI runs on other clones shared the machine
from 00:44 to 02:21, so the build and the first sign-off steps ran slower
than they would alone.

Build
-----

The build reproduced the signed-off layouts. The top's routed ECO gave
bev_pool-final-30 again: setup +10.9 ps and hold +12.0 ps in its own final
timing (``build/bev_pool/final/timing.json``), and the same cell area
(12,229 um2) and wire length (1,644,090 um) as bev_pool-signoff-full-9.

Verdicts
--------

The last lines of the two whole runs::

  SIGNOFF PASS bev_partition: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS bev_pool: 31 passed; not applicable: frozen, antenna, rebuilt

The checks that did not apply: the configuration freezes nothing (frozen) and
lists no rebuilt view (rebuilt), the kit has no antenna rules (antenna), and
the partition holds no hardened block (levels). The lock check passed at both
levels (``0 of 2 locked files are missing or changed``).

===========================  =========================  ========================  ====================
Figure                       Before                     release-1                 Before, run
===========================  =========================  ========================  ====================
Partition setup, func SS     +21.8 ps                   +21.8 ps                  partition-signoff-full-6
Partition hold, FF           +7.0 ps                    +7.0 ps                   partition-signoff-full-6
Partition IR drop            0.43% VDD, 0.40% VSS       0.43% VDD, 0.40% VSS      partition-signoff-full-6
Partition power              88.1 mW                    88.1 mW                   partition-signoff-full-6
Partition shift IR drop      0.14% VDD, 0.13% VSS       0.14% VDD, 0.13% VSS      partition-shift-ir-1
Top setup, func SS           +9.4 ps                    +9.4 ps                   bev_pool-signoff-full-9
Top setup, shift SS          +598.7 ps                  +598.7 ps                 bev_pool-signoff-full-9
Top hold                     +13.0 ps                   +13.0 ps                  bev_pool-signoff-full-9
Top IR drop                  1.26% VDD, 1.31% VSS       1.26% VDD, 1.31% VSS      bev_pool-signoff-full-9
Top power                    544.5 mW                   544.5 mW                  bev_pool-signoff-full-9
Top shift IR drop            0.63% VDD, 0.66% VSS       0.63% VDD, 0.66% VSS      bev_pool-shift-ir-4
Top shift power              274.3 mW                   274.3 mW                  bev_pool-shift-ir-4
clk arrival SS/TT/FF         503.3/385.8/320.2 ps       503.3/385.8/320.2 ps      bev_pool-signoff-full-9
Flat func setup SS           +1.5 ps                    +1.5 ps                   flat-timing-11
Flat hold FF                 +6.0 ps                    +6.0 ps                   flat-timing-11
Smallest edge offset SS      1,245.6 ps                 1,245.6 ps                edge-offsets-11
Spread SS/TT/FF              171.4/148.6/137.8 ps       171.4/148.6/137.8 ps      edge-offsets-11
SLVT share, partition/top    17.0%/16.4%                17.0%/16.4%               targets-5
===========================  =========================  ========================  ====================

Every figure equals that of the development runs, which were made on an
earlier machine from commits with the same RTL, constraints and flow. In the
partition's shift IR run the worst nodes fall on other cells than in
partition-shift-ir-1 (``hold19098`` and ``load_slew11069``), at the same
drop to 0.01 points.

The project's own checks
------------------------

Summary lines, in the order ``make signoff`` ran them::

  SCAN SHIFT PARTITION PASS        (8 chains of 1,097 or 1,098 flops)
  SCAN SHIFT POOL PASS             (16 chains of 4,424 to 4,428 flops)
  BIST GATES PASS                  (2 runs)
  miss  four_state_core_first      listed miss: pready and pslverr unknown from 104.3 ns
  RESET XPROP PASS                 (3 runs, 1 listed miss)
  FLAT PASS func SS / func FF / shift SS / shift FF
  OFFSETS PASS shift SS / shift TT / shift FF
  TARGETS PASS                     (both levels)
  FLOORPLAN CHECK PASS             (both levels)

Each check also ran once on a bad input and failed there, as it must: flat
timing and the edge offsets with a partition's parasitics missing, the
targets check with a partition wire moved to M7, and the floorplan check with
a macro turned.

After ``make signoff``:

* ``make handoff`` wrote every view of both levels and read each corner's
  back in OpenROAD::

    HANDOFF PASS bev_partition SS: 641 pins agree in LEF and Liberty, clk to rec_tlast 344.5 ps, clk minimum period 723.8 ps
    HANDOFF PASS bev_partition TT: 641 pins agree in LEF and Liberty, clk to rec_tlast 253.3 ps, clk minimum period 552.9 ps
    HANDOFF PASS bev_partition FF: 641 pins agree in LEF and Liberty, clk to rec_tlast 201.6 ps, clk minimum period 487.5 ps
    HANDOFF PASS bev_pool SS: 681 pins agree in LEF and Liberty, clk to m_rec_tlast 698.2 ps, clk minimum period 724.2 ps
    HANDOFF PASS bev_pool TT: 681 pins agree in LEF and Liberty, clk to m_rec_tlast 522.3 ps, clk minimum period 561.6 ps
    HANDOFF PASS bev_pool FF: 681 pins agree in LEF and Liberty, clk to m_rec_tlast 424.2 ps, clk minimum period 475.9 ps

* The memory BIST fault run failed, as it must: every partition reports
  ``MBIST_FAIL`` (``MBIST_STATUS 0x00003f06``).
* ``make reports`` wrote the four excerpts in ``runs/reports/``. The
  edge-offset excerpt reads the edge-offset section of the ``make signoff``
  log, since ``make signoff`` runs that check without writing
  ``build/checks/edge_offsets.log``.

Notes of the sign-off command
-----------------------------

These are notes, not misses, and stand as the command printed them:

* DRC ran on a sample of windows, 89 of 442 in the partition and 640 of
  3,200 at the top.
* LVS traced the GDS's metal and vias to the cells' pins and extracted no
  device, since the kit has no LVS deck, and the macros are black boxes.
* Paths through the SRAM macros, and the macros' power, are estimates: their
  timing views are typical only.
* The mutant draws left survivors 11, 94 and 108 in the partition (29 of 30
  and 18 of 20 caught) and 4, 5 and 10 at the top, within the bars. At a
  release the sign-off command does not count the extra bench
  (``+test=bist_faults +stuck_cells``), which is the test that catches 94, 4
  and 10; CI's mutants run at the top counts it and leaves only survivor 5.
* The partition's rtl check is not a full proof: 577 of its 29,899 compare
  points (products of the MAC array) rest on 20,000 random cycles.

CI
--

Beside the release run, CI (``.ci/run``, with an empty ``HOME``) ran on a
clean clone of ``bc8eb71`` and passed in 2,669 s, while the release run's
sign-off shared the machine. Its log showed the checks of the placed levels
(the floorplan check and the early sign-off runs, 3.9 minutes) and of the
routed levels (equivalence, targets, flat timing, edge offsets, scan shift,
BIST and reset, 14.3 minutes) running one after another. Commit ``0b08be0`` runs the first beside
the routing and the second side by side (``CHECKS_ON_BUILT=1``). A clean clone
of ``0b08be0`` passed CI in 2,443 s beside the release run, and in 1,708 s
(28 min 28 s) with nothing else running. Minutes by step, from the build
folders' file times:

=======================================  ========================  =================
Step                                     bc8eb71, beside sign-off  0b08be0, alone
=======================================  ========================  =================
Partition to timing views                2.1                       2.0
Top to placement                         2.5                       2.2
Floorplan check and early sign-off runs  3.9, before the tree      beside the tree
Top tree, global and detailed routing    4.8                       4.4
Top routed ECO                           14.4                      14.0
Top final extraction and timing          2.5                       2.0
Checks of the routed levels              14.3, one after another   4.4, side by side
In all                                   44.5                      28.5
=======================================  ========================  =================

The two columns ran under different loads, so only the order of the steps is
comparable; the CI run of ``a58e83b`` alone took 37 min 27 s. A second idle
run, on a clean clone of ``998a975`` (the same Makefile), passed in 1,851 s
(30 min 51 s): its ECO took 15.5 minutes and every other step a little
longer, so CI's time on this machine varies by about 8% and lies at the half
hour that it aims at. The top's routed ECO runs at the flow's pinned six
threads and is half of CI's time.
