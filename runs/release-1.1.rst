Release run release-1.1 (commit 159adaf)
========================================

The release run of 1.1 took a clean clone of commit ``159adaf`` with an
empty ``build/`` and ran ``make signoff SIGNOFF_WHOLE_FLAGS=--release``, then
``make handoff``, the memory BIST fault run and ``make reports``. The whole
sign-off runs are named partition-release-1.1 and bev_pool_eco1-release-1.1.

The run did not finish; release-1.1-3 repeated it (``runs/release-1.1-3.rst``). ``make signoff`` rebuilt release 1.0's levels and
ECO 1, and the partition's whole run passed, but the top's failed its record
check, so ``make signoff`` stopped before the shift power and IR runs and
the project's checks. ``make handoff`` then failed for want of the shift
runs' IR results, and ``make reports`` for want of the shift runs' folders.
The BIST fault run failed, as it must, but the run is not counted since the
steps before it had not passed.

Times
-----

===========================================  =====  =====  =======
Step                                         Start  End    Minutes
===========================================  =====  =====  =======
Builds, partition sign-off, top sign-off     10:23  12:06  103
``make handoff`` (failed)                    12:06  12:19  13
===========================================  =====  =====  =======

A CI run on another clean clone shared the machine for the first 33
minutes, and a second one for the next 45.

Verdicts
--------

===============================  ============================================  =========================
Configuration                    Verdict                                       Run
===============================  ============================================  =========================
``signoff/bev_partition.toml``   SIGNOFF PASS: 30 passed, 4 not applicable     partition-release-1.1
``signoff/bev_pool_eco1.toml``   SIGNOFF FAIL: 31 passed, record failed,       bev_pool_eco1-release-1.1
                                 2 not applicable
===============================  ============================================  =========================

The record check's line::

  FAIL  record       18 of 19 items passed, 0 s
          fail listed: 1 figures are not in runs/signoff.csv (--record writes them): timed_endpoints

The figures of the ECO's configuration had been recorded by a run with
``--only`` on the checks that give the main figures (bev_pool_eco1-record-1),
and ``timed_endpoints`` comes from the constrained check, which that list
lacked. A run with ``--only constrained --record`` (bev_pool_eco1-record-2)
has recorded it since.

Figures
-------

==================================  ==========================================  =========================
Figure                              Value                                       Run
==================================  ==========================================  =========================
Partition setup at SS               +21.8 ps func, +1.74 ns shift               partition-release-1.1
Partition hold                      +7.0 ps                                     partition-release-1.1
Partition static IR drop            0.43% VDD, 0.40% VSS at 88.1 mW             partition-release-1.1
Partition mutants                   29 of 30, 19 of 20 (94 caught by the BIST   partition-release-1.1
                                    fault run; 11 and 108 survive)
Top setup at SS                     +9.4 ps func, +599.6 ps shift               bev_pool_eco1-release-1.1
Top hold                            +13.0 ps                                    bev_pool_eco1-release-1.1
Top static IR drop                  1.26% VDD, 1.31% VSS at 544.5 mW            bev_pool_eco1-release-1.1
Top mutants                         28 of 30, 20 of 20                          bev_pool_eco1-release-1.1
Frozen check                        pass: no change beyond the 5 listed cells   bev_pool_eco1-release-1.1
Goals on the ECO's size             19 added, 3 removed, 0 moved, 0 resized,    bev_pool_eco1-release-1.1
                                    49 nets rerouted
==================================  ==========================================  =========================

Every figure equals the development build's (``runs/bev_pool-eco1-1.rst``).

CI
--

``.ci/run`` passed on a clean clone of ``159adaf`` in 1,986 s (33 min 6 s)
and on one of ``9401533`` in 2,721 s (45 min 21 s), each with an empty HOME
and beside this release run, which held most of the machine. The second
commit runs ECO 1 beside the partition's routed checks. Neither time is an
idle measurement.
