Release run release-1.3
=======================

Release 1.3 is release 1.2's engine with ECO 2, the memory BIST status
mends carried into 1.2's final top. The release run signed off the build of
commit ``d11e51d`` under the release bars and ran the project's checks on
it. The machine was new that day, so the build folder began empty: release
1.0's levels and ECO 1 were built from the committed files (``make
final-eco1``, 27 min), and ECO 2 on top of them (``make final-eco2``). A
traced build of ``d11e51d`` on a clean clone, also from an empty build
folder, made the same final DEFs of the partition, of 1.0's top and of the
tops after ECO 1 and ECO 2, byte for byte apart from their date lines, and
wrote the input lists that CI now compares (``checks/release-1.3-inputs.txt``,
``tools/release-1.3-tools.txt``). Its ECO 1 and 1.0 stages read the same
files as release 1.2's lists hold.

Times
-----

============================================  =====  =====  =======
Step                                          Start  End    Minutes
============================================  =====  =====  =======
Build: 1.0's levels and ECO 1                 15:55  16:22  27
Partition whole sign-off (--release)          16:25  17:02  37
Partition shift power and IR                  17:02  17:24  22
ECO 2 (edit and final stage)                  17:47  17:51  4
Top after ECO 2, whole sign-off, first        17:51  18:13  22
ECO 2 again after the name fix                18:18  18:21  3
Traced build on a clean clone                 18:23  19:18  55
Top after ECO 2, whole sign-off, second       18:23  19:15  52
Top shift power and IR                        19:15  19:38  23
The project's checks                          19:38  19:53  15
CI on a clean clone of ``d7f6c8d``            19:32  19:55  23
Figures recorded (``--only ... --record``)    19:32  20:03  31
Top, whole sign-off, killed (out of memory)   19:45  19:50  5
BIST fault run and equivalence                19:53  19:58  5
``make handoff``, first (stopped, below)      19:58  20:09  11
Top after ECO 2, whole sign-off (--release)   20:12  21:03  51
Supply currents' fault run, ``make handoff``  21:03  21:04  1
and ``make reports``
============================================  =====  =====  =======

Times are UTC on 2026-12-25. Development work ran beside the first hours,
and from 19:30 the CI clone, the recording runs and the checks shared the
machine with the release run. With all of them at once the machine ran out
of memory, and the kernel ended the whole sign-off run of 19:45. The run
of 20:12 had the machine to itself until its end.

Three runs of the top
---------------------

The first whole run of the top stopped at its parasitics group: 43 loaded
nets had no or partial parasitics at every corner, the 40 nets of the 20 new
TAP registers and the three ``tck`` clock leaves that they joined. ECO 1's
script had created those registers under their bare names
(``u_tap.status_last[0]$_DFF_P_``), while the database keeps synthesis names
with escaped brackets, and a SPEF reader takes bare brackets as a bus bit.
The run was stopped, and ``eco/eco2_names.tcl`` (``d11e51d``) now escapes
the names after the edit. The group then passed alone on the rebuilt ECO
(``--only parasitics``, 4 min), with final timing unchanged at +14.8 ps
setup and +7.9 ps hold.

The second whole run passed 31 checks and failed one::

  error run: runs/signoff.csv has no row for bev_pool_eco2: run once with --record, and commit it
  SIGNOFF FAIL bev_pool_eco2 (not signed off): 31 passed; failed: record; not applicable: antenna, rebuilt

A release run cannot record, so the figures were recorded by two runs with
``--only`` (``bench,size,placement,power,slack,exceptions,sdc,constrained,goals``
and ``routing``), whose rows are committed in ``runs/signoff.csv``. Their
figures equal the second run's. The goals group failed in the first of
them because it left out the frozen group that gives the ECO's figures, as
the development record found (``runs/bev_pool-eco2-1.rst``). The third run,
under the release bars, was ended by the kernel for want of memory five
minutes in, and the fourth, run alone, is the release's verdict.

Verdicts
--------

The last lines of the two whole runs::

  SIGNOFF PASS bev_partition: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS bev_pool_eco2: 32 passed; not applicable: antenna, rebuilt

The lock check passed at both levels. ``signoff/pending`` lists only the
speed grade's routed misses, under the project's own keys, which neither
run reads.

==============================  ==============================================  =========================
Figure                          Value                                           Run
==============================  ==============================================  =========================
Partition setup at SS           +21.8 ps func, +1.74 ns shift                   partition-release-1.3
Partition hold                  +7.0 ps at FF                                   partition-release-1.3
Partition static IR drop        0.43% VDD, 0.40% VSS at 88.1 mW                 partition-release-1.3
Partition shift IR drop         0.14% VDD, 0.13% VSS at 44.2 mW                 release-1.3
Partition mutants               29 of 30, 19 of 20 (survivors 11 and 108)       partition-release-1.3
Top setup at SS                 +13.3 ps func (``m_rec_tready`` to              bev_pool_eco2-release-1.3
                                ``u_rec_merge.port_beat[120]``), +599.7 ps
                                shift
Top hold                        +8.5 ps func at FF, +9.0 ps shift at FF         bev_pool_eco2-release-1.3
Top static IR drop              1.26% VDD, 1.31% VSS at 544.6 mW                bev_pool_eco2-release-1.3
Top shift IR drop               0.63% VDD, 0.66% VSS at 274.3 mW                release-1.3
Top mutants                     29 of 30, 20 of 20 (survivor 5)                 bev_pool_eco2-release-1.3
Frozen check                    no change beyond the listed cells               bev_pool_eco2-release-1.3
Goals on the ECO's size         137 added, 37 removed, 0 moved, 0 resized,      bev_pool_eco2-release-1.3
                                309 nets rerouted (at most 137, 75, 0, 0, 414)
Record                          20 figures within 2% of ``runs/signoff.csv``    bev_pool_eco2-release-1.3
==============================  ==============================================  =========================

Checks on the build
-------------------

The project's checks ran with ``CHECK_TOP=bev_pool_eco2`` and the top's
netlist and chain file named, as ``make signoff`` runs them.

====================================  ====================================================
Check                                 Result
====================================  ====================================================
``make final-sims``                   scan shift through 8 partition and 16 top chains,
                                      BIST on the netlists, reset check (3 runs) pass
``make flat-timing``                  func +4.4 ps setup at SS, +6.0 ps hold at FF; shift
                                      +599.7 ps and +6.0 ps; fails on a missing SPEF
``make edge-offsets``                 1,245.2 / 1,276.4 / 1,285.4 ps, spread 171.8 / 148.7 /
                                      137.9 ps at SS / TT / FF
``make targets``                      channels 9.99 um, signal layers to M7, supply on M8
                                      and M9
``make floorplan-check``              passes, and fails on a turned macro
``make power-on``, ``-frozen``        pass; 1.0's RTL fails as it must
BIST with a stuck bit                 fails, as it must (``BIST FAIL at 2590.300 ns:
                                      MBIST_STATUS 0x00003f06, expected DONE alone``)
``make equiv-pool``, ``-partition``   both final netlists equivalent to their RTL
``make mbist-status``, ``-fault``     pass on 1.3's and the speed grade's sources; each
                                      item fails on 1.2's
``make handoff``                      every view of both levels read back at SS, TT and
                                      FF, supply currents of both modes; the read-back
                                      fails on a reference moved by 5 ps
====================================  ====================================================

Flat timing's port figure moved by 1.0 ps against 1.2's (+5.4 ps), and its
shift hold at FF from +2.2 ps to +6.0 ps, without a change to the paths,
since the ECO's clock sinks move the register from which the port budgets
count.

CI
--

CI passed on a clean clone of ``d7f6c8d`` in 1,357 s (22 min 37 s), beside
the release run and its recording runs, so the time is not an idle one
(run ci-d7f6c8d). Its routed checks read the speed grade's figures as
``signoff/pending`` lists them. After the release run, CI passed on an
idle clean clone of ``807b95e``, the commit that records it, in 1,261 s
(21 min 1 s, run ci-807b95e).

What was not checked
--------------------

* The release run signed off the development build of this session, which
  was made from an empty build folder from the committed files, not a clean
  clone. The traced build on a clean clone made the same final DEFs.
* The first run of the supply currents' fault run (19:53) failed, as it
  must, but because the release run had just emptied its folder and the
  report it reads was missing. It ran again at 21:03 on the finished run
  and failed on another run's power and on another layout, as it must. The
  first ``make handoff`` stopped for the same missing report, and the
  second read every view back.
* ``make signoff-release-1.2`` was not run. Release 1.2's top is held by its
  inputs, which 1.3's lists include, and its sign-off settings changed only
  in where the BIST status crossing stands.
* The speed grade is not signed off, and its routed misses stand in
  ``signoff/pending``.
