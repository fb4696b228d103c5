Release run release-1.1-3 (commit aa369b6)
==========================================

The release run of 1.1 took a clean clone of commit ``aa369b6`` with an
empty ``build/`` and ran ``make signoff SIGNOFF_WHOLE_FLAGS=--release``,
which rebuilds release 1.0's levels and ECO 1, signs off the partition and
the top after the ECO under the release bars, runs the shift power and IR
configurations and the project's checks on the ECO's database. ``make
handoff``, the memory BIST fault run and ``make reports`` followed on the same
clone. The whole sign-off runs are named partition-release-1.1-3 and
bev_pool_eco1-release-1.1-3, and the rest release-1.1-3.

Earlier attempts
----------------

* release-1.1 (commit ``159adaf``, ``runs/release-1.1.rst``) failed the
  top's record check and stopped.
* release-1.1-2 (commit ``6077e27``) was stopped during the partition's
  sign-off, when the ECO took in the flat timing repair
  (``runs/bev_pool-eco1-2.rst``). Nothing of it is counted.

Times
-----

==============================================  =====  =====  =======
Step                                            Start  End    Minutes
==============================================  =====  =====  =======
Build: both levels of 1.0, then ECO 1 to GDS    15:31  16:03  32
Partition whole sign-off (--release)            16:03  16:22  19
Top after ECO 1, whole sign-off (--release)     16:22  17:15  53
Partition shift power and IR                    17:15  17:27  12
Top shift power and IR                          17:27  17:51  24
The project's checks                            17:51  18:05  14
``make handoff`` (failed, see below)            18:05  18:19  14
Memory BIST fault run                           18:19  18:23  4
==============================================  =====  =====  =======

Times are UTC on 2026-12-24. Development runs on another build (flat timing,
the bench and a mutants run of ``runs/bev_pool-eco1-2.rst`` and the bench
change below) shared the machine from 15:35 to 17:55.

Build
-----

The build reproduced release 1.0's top (final timing +10.9 ps setup, +12.0 ps
hold) and ECO 1 as on the development build (bev_pool-eco1-2): 19 cells
added, 5 removed, 37 nets to route, no router violation, and the top's final
timing +14.8 ps setup and +7.9 ps hold.

Verdicts
--------

The last lines of the two whole runs::

  SIGNOFF PASS bev_partition: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS bev_pool_eco1: 32 passed; not applicable: antenna, rebuilt

The lock check passed at both levels, and ``signoff/pending`` was empty.

==============================  ==============================================  ===========================
Figure                          Value                                           Run
==============================  ==============================================  ===========================
Partition setup at SS           +21.8 ps func, +1.74 ns shift                   partition-release-1.1-3
Partition hold                  +7.0 ps at FF                                   partition-release-1.1-3
Partition static IR drop        0.43% VDD, 0.40% VSS at 88.1 mW                 partition-release-1.1-3
Partition shift IR drop         0.14% VDD, 0.13% VSS at 44.2 mW                 release-1.1-3
Partition mutants               29 of 30, 19 of 20 (survivors 11 and 108)       partition-release-1.1-3
Top setup at SS                 +13.3 ps func (``m_rec_tready`` to              bev_pool_eco1-release-1.1-3
                                ``u_rec_merge.port_beat[120]``), +599.7 ps
                                shift
Top hold                        +8.5 ps func at FF, +9.0 ps shift at FF (both   bev_pool_eco1-release-1.1-3
                                ``m_rec_tready`` to ``port_beat[166]``)
Top static IR drop              1.26% VDD, 1.31% VSS at 544.5 mW                bev_pool_eco1-release-1.1-3
Top shift IR drop               0.63% VDD, 0.66% VSS at 274.3 mW                release-1.1-3
Top mutants                     28 of 30, 20 of 20 (survivors 5 and 20)         bev_pool_eco1-release-1.1-3
Frozen check                    no change beyond the 7 listed cells             bev_pool_eco1-release-1.1-3
Goals on the ECO's size         19 added, 5 removed, 0 moved, 0 resized,        bev_pool_eco1-release-1.1-3
                                56 nets rerouted (at most 19, 14, 0, 0, 70)
Port register skew, func SS     18.8 ps against 37.0 ps                         bev_pool_eco1-release-1.1-3
Record                          20 figures within 2% of ``runs/signoff.csv``    bev_pool_eco1-release-1.1-3
==============================  ==============================================  ===========================

Against release-1.1's top, setup rose from +9.4 ps to +13.3 ps and hold fell
from +13.0 ps to +8.5 ps, both on ``m_rec_tready``'s branch, where the ECO
took out a hold buffer. The recorded figures of ``runs/signoff.csv`` are
those of the first build (bev_pool_eco1-record-1 and -2), and the record
check found this run's within its bars.

Mutant 20 of the top is the core side's copy of ``presetn`` with its first
flop stuck at 1, which undoes the fix. The bench of this commit did not catch
it; see *After the run*.

The project's own checks
------------------------

Summary lines, in the order ``make signoff`` ran them::

  SCAN SHIFT PARTITION PASS        (8 chains of 1,097 or 1,098 flops)
  SCAN SHIFT POOL PASS             (16 chains of 4,424 to 4,428 flops)
  BIST GATES PASS                  (2 runs)
  RESET XPROP PASS                 (3 runs, no listed miss: rst_n first passes)
  FLAT PASS func SS / func FF / shift SS / shift FF
  OFFSETS PASS shift SS / shift TT / shift FF
  TARGETS PASS                     (both levels)
  FLOORPLAN CHECK PASS             (both levels)
  POWER ON PASS                    (16 runs on ECO 1's RTL)
  POWER ON PASS                    (1.0's RTL: 16 runs, the 8 listed misses fail as they must)

Flat timing: func SS setup +5.4 ps (``m_rec_tready`` to ``port_beat[120]``),
func FF hold +6.0 ps, shift SS setup +599.7 ps, shift FF hold +2.2 ps
(``port_beat[243]`` to ``m_rec_tdata[225]``). Edge offsets, derated: smallest
1,245.2 ps at SS, 1,276.4 ps at TT and 1,285.4 ps at FF against 1.2 ns;
spread 171.8, 148.6 and 137.9 ps against 0.2 ns. Targets: SLVT 17.0% of the
partition's logic and 16.4% of the top's, top channels 9.99 um, partition
utilization 69.1%.

Each check also ran once on a bad input and failed, as it must: flat timing
and the edge offsets with a partition's parasitics missing, the targets check
with a partition wire on M7, the floorplan check with a macro turned, and the
supply currents with another run's power.

The supply currents' fault run failed there for a reason other than the one
it was written for: the check found the two runs "read different layouts"
before it reached the 1% match. That was the fault below.

Hand-off
--------

``make handoff`` wrote every view of both levels, the stand-alone SDCs (each
mode and corner read back within 0.001 ps of the committed constraints, and
seen to fail on a 5 ps skew), the scan chain files, the clock latency tables
and the partition's pin currents and the top's func bump currents. It failed
at the top's shift bump currents::

  FAIL  build/signoff/bev_pool_eco1_shift and build/signoff/bev_pool_eco1 read different layouts

The check compared every DEF that the two runs had read, and the whole run
of the top after the ECO also reads release 1.0's final DEF as its frozen
reference, which the shift IR run does not. Commit ``f84ee16`` holds both
runs to the configuration's own layout (``files.def``) and its digest. On the
same clone, pulled to ``f84ee16``, ``make handoff`` then ran again: see
*After the run*. The memory BIST fault run failed, as it must.

After the run
-------------

Later commits change no RTL, constraint, flow script or sign-off
configuration of what was signed off. They add:

* ``f84ee16``, the supply currents fix above, with a second fault case;
* ``9ee4660``, a bench case in ``eco/tb.patch`` that lets the APB side raise a
  write's request 1.5 ns after ``presetn`` fell and checks that the core side
  drops it, as the specification's Resets section gives. It fails with the
  copy of ``presetn`` held high (the write takes effect), and a mutants run
  on the development build with it (bev_pool_eco1-mutants-1, ``--only
  mutants``, so no sign-off) caught 29 of 30 and 20 of 20, mutant 20 by
  ``test=resets``. The bench is a sign-off input, so release-1.1-3 did not
  run it;
* ``make power-on-fault``, which fails the power-on check with the same
  fault (power-on-fault-1: the same 8 of 16 runs that fail on 1.0's RTL);
* ``make flat-through`` and the run records of the flat timing repair.

Hand-off and reports after the fix
----------------------------------

``make handoff`` on the clone pulled to ``f84ee16`` rebuilt nothing that it
had written, and wrote the two tables that were left (18:49, rc 0)::

  CURRENTS BEV_PARTITION FUNC PASS: build/handoff/bev_partition/bev_partition_pin_currents_func.txt (bev_partition)
  CURRENTS BEV_PARTITION SHIFT PASS: build/handoff/bev_partition/bev_partition_pin_currents_shift.txt (bev_partition_shift)
  CURRENTS BEV_POOL FUNC PASS: build/handoff/bev_pool/bev_pool_bump_currents_func.txt (bev_pool_eco1)
  CURRENTS BEV_POOL SHIFT PASS: build/handoff/bev_pool/bev_pool_bump_currents_shift.txt (bev_pool_eco1_shift)

Every net's bumps or pins add up to the run's power at 0.7 V within 0.001%:
777.93 mA a net in func and 391.89 mA in shift at the top, 125.92 mA and
63.14 mA in a partition. ``make supply-currents-fault`` on the same clone
then failed both of its cases, as it must: the 1% match (+98.5%) and a run
of another layout.

``make reports`` wrote the four excerpts in ``runs/reports/``. As in
release-1, ``make signoff`` runs the edge offsets without writing
``build/checks/edge_offsets.log``, so the offsets excerpt reads a copy of the
``make signoff`` log (``REPORTS_EDGE_LOG``).

CI
--

``.ci/run`` passed on a clean clone of ``f84ee16`` with an empty ``HOME``
and nothing else running, in 2,172 s (36 min 12 s), against the half hour
that it aims at. Minutes by step, from the build folder's file times:

=============================================  =======
Step                                           Minutes
=============================================  =======
Partition to timing views                      2.4
Top to global routing                          7.5
Top detailed routing and routed ECO            14.9
Top final extraction and timing                4.8
ECO 1 to final timing                          2.9
Checks of the routed levels, side by side      3.8
=============================================  =======

The top's routed ECO of release 1.0 is still the longest step, and ECO 1
runs after it, since it starts from that ECO's database. ECO 1 adds about 3
minutes to the line. The idle runs of 1.0's CI took 28.5 and 30.9 minutes,
so 1.1's would be expected at 31.5 to 34; this one took 36.2, and the cause
of the difference was not looked into. No minutes were found elsewhere, and
CI's time stays over its aim as an open item.
