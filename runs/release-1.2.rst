Release run release-1.2 (commit d0fc430)
========================================

The release run of 1.2 took a clean clone of commit ``d0fc430`` with an
empty ``build/`` and ran ``make signoff SIGNOFF_WHOLE_FLAGS=--release``,
which rebuilds release 1.0's levels and ECO 1, signs off the partition and
the top after the ECO under the release bars, and runs the shift power and
IR configurations and the project's checks on the ECO's database. CI's idle
measurement then had the machine to itself (``runs/ci-time-1.rst``), after
which ``make signoff-release-1.0 SIGNOFF_WHOLE_FLAGS=--release``, ``make
handoff``, the memory BIST fault run and ``make reports`` ran on the same
clone. The whole sign-off runs are named partition-release-1.2,
bev_pool_eco1-release-1.2 and bev_pool-release-1.2, and the rest
release-1.2.

Release 1.2 changes nothing that 1.1 built. What is new in its sign-off is
the bench case of ``9ee4660`` (the presetn window of a write), which
release-1.1-3 had not counted.

Times
-----

==============================================  =====  =====  =======
Step                                            Start  End    Minutes
==============================================  =====  =====  =======
Build: both levels of 1.0, then ECO 1 to GDS    21:32  22:03  31
Partition whole sign-off (--release)            22:04  22:29  25
Top after ECO 1, whole sign-off (--release)     22:29  23:31  62
Partition shift power and IR                    23:31  23:42  11
Top shift power and IR                          23:42  00:05  23
The project's checks                            00:05  00:20  15
CI on another clean clone, alone                00:20  00:45  25
Release 1.0's top (``signoff-release-1.0``)     00:47  02:16  89    
``make handoff`` beside it                      00:49  01:04  15
BIST fault run and ``make reports``             01:04  01:10  6
Release 1.0's checks again, named netlists      02:26  02:32  6
==============================================  =====  =====  =======

Times are UTC on 2026-12-24 and 25. Until 00:20 the release run shared the
machine with development runs: two CI runs on clean clones of later commits
(``bf3e08c`` and ``7c8cc91``), the mutant proofs and their development, and
a ``--only slack --record`` run on this build (below). None of them wrote
into this clone's build.

Build
-----

The build reproduced release 1.0's top and ECO 1 as in release-1.1-3: the
final DEFs of the partition, of 1.0's top and of the top after ECO 1 are the
same as that run's, byte for byte apart from their date lines.

Verdicts
--------

The last lines of the two whole runs::

  SIGNOFF PASS bev_partition: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS bev_pool_eco1: 32 passed; not applicable: antenna, rebuilt

The lock check passed at both levels, and ``signoff/pending`` was empty.

==============================  ==============================================  =========================
Figure                          Value                                           Run
==============================  ==============================================  =========================
Partition setup at SS           +21.8 ps func, +1.74 ns shift                   partition-release-1.2
Partition hold                  +7.0 ps at FF                                   partition-release-1.2
Partition static IR drop        0.43% VDD, 0.40% VSS at 88.1 mW                 partition-release-1.2
Partition shift IR drop         0.14% VDD, 0.13% VSS at 44.2 mW                 release-1.2
Partition mutants               29 of 30, 19 of 20 (survivors 11 and 108)       partition-release-1.2
Top setup at SS                 +13.3 ps func (``m_rec_tready`` to              bev_pool_eco1-release-1.2
                                ``u_rec_merge.port_beat[120]``), +599.7 ps
                                shift
Top hold                        +8.5 ps func at FF, +9.0 ps shift at FF         bev_pool_eco1-release-1.2
Top static IR drop              1.26% VDD, 1.31% VSS at 544.5 mW                bev_pool_eco1-release-1.2
Top shift IR drop               0.63% VDD, 0.66% VSS at 274.3 mW                release-1.2
Top mutants                     29 of 30, 20 of 20 (survivor 5)                 bev_pool_eco1-release-1.2
Frozen check                    no change beyond the 7 listed cells             bev_pool_eco1-release-1.2
Goals on the ECO's size         19 added, 5 removed, 0 moved, 0 resized,        bev_pool_eco1-release-1.2
                                56 nets rerouted (at most 19, 14, 0, 0, 70)
Record                          20 figures within 2% of ``runs/signoff.csv``    bev_pool_eco1-release-1.2
==============================  ==============================================  =========================

Every figure equals release-1.1-3's. The top's mutant 20 is now caught, by
``test=resets``. The survivors are the same three mutants as in
release-1.1-3, each now proved to change no port (run mutant-proofs-1,
``runs/mutant-proofs-1.rst``): partition 11 (group 1's lane clock gate opens
with ``enable | rst_n``), partition 108 (``beat`` cleared on the way back to
REQUEST) and top 5 (``fifo_has_beat[5]`` stuck at 1). The draw is the same
as 1.1's, since the RTL is the same, so no new survivor appeared.

Record
------

``runs/signoff.csv`` still held the top's setup and hold slack of ECO 1's
first build (+9.42 ps and +13.03 ps), which 1.1's flat timing repair had
moved to +13.34 ps and +8.49 ps. Both lay within the record check's bar of
2% of the period (14.8 ps), so the check passed. A ``signoff run
signoff/bev_pool_eco1.toml --only slack --record`` on this build
(bev_pool_eco1-record-3) renewed those two rows, and commit ``8dcc930``
holds them. No other recorded figure moved.

The project's own checks
------------------------

Summary lines, in the order ``make signoff`` ran them::

  SCAN SHIFT PARTITION PASS        (8 chains)
  SCAN SHIFT POOL PASS             (16 chains)
  BIST GATES PASS                  (2 runs)
  RESET XPROP PASS                 (3 runs, no listed miss)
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
utilization 69.1%. Each check also failed on its bad input, as it must: flat
timing and the edge offsets with a partition's parasitics missing, the
floorplan check with a macro turned, and the supply currents with another
run's power and with a run of another layout.

Release 1.0's top
-----------------

``make signoff-release-1.0 SIGNOFF_WHOLE_FLAGS=--release`` signed off release
1.0's top from the same build, as release 1.0 was signed off::

  SIGNOFF PASS bev_pool: 31 passed; not applicable: frozen, antenna, rebuilt

Its figures are release-1's: setup +9.4 ps func at SS (``m_rec_tready`` to
``port_beat[186]``) and +598.7 ps shift, hold +13.0 ps func and +13.6 ps
shift at FF, IR 1.26% VDD and 1.31% VSS, and the record check matched
``runs/signoff.csv`` exactly. Its mutants check caught 27 of 30 and 20 of
20: release 1.0's bench, unlike 1.1's, holds the BIST fault run only as an
extra bench, which a release does not count, so 1.0's mutants 4 and 10 survive
beside 5, as in release-1. They are release 1.0's, listed in its open items,
and 1.2's top after ECO 1 catches 4 and 10.

Its shift IR configuration passed (0.63% VDD, 0.66% VSS at 274.3 mW), but
the target then failed in its reset check::

  FAIL  four_state_core_first      4.7 s  passes now: take it off the listed misses
  RESET XPROP FAIL

The check's listed miss on release 1.0's netlist had passed because the
simulations had taken ECO 1's netlist: the outer make exports
``CHECK_POOL_NETLIST`` and ``CHECK_POOL_CHAINS`` with the ECO top's
defaults, and the sub-makes that set ``CHECK_TOP=bev_pool`` kept them
(``sources.f`` named ``build/bev_pool_eco1/final/bev_pool.v``). The scan and
BIST runs before it had taken the same netlist, and flat timing, the edge
offsets and the targets did not run. ``make signoff-release-1.0`` is new in
1.1 and this was its first run. Commit ``4153e7d`` names 1.0's netlist and
chain file in its sub-makes. On this clone, without pulling, the same checks
ran again with those two names on the command line and ``CHECKS_ON_BUILT=1``
(02:26 to 02:32), and all passed on 1.0's netlist: scan shift (8 and 16
chains), BIST (2 runs), the reset check with its listed miss failing as it
must (``pready is x`` with ``rst_n`` first), flat timing (+1.5 ps func SS
setup, +6.0 ps FF hold, +598.7 ps shift SS setup), edge offsets (1,245.6 ps
and spread 171.4 ps at SS) and the targets, all as in release-1. The fixed
target itself was not run again.

Hand-off and reports
--------------------

``make handoff`` rebuilt nothing that the sign-off had used, wrote every view
of both levels, the stand-alone SDCs, the scan chain files, the clock
latency tables and the supply current tables, and read the views back at each
corner (00:49 to 01:04, rc 0). The top's views after ECO 1 read back as 1.1's::

  HANDOFF PASS bev_pool SS: 681 pins agree in LEF and Liberty, clk to m_rec_tlast 698.2 ps, clk minimum period 724.2 ps
  CURRENTS BEV_POOL FUNC PASS: build/handoff/bev_pool/bev_pool_bump_currents_func.txt (bev_pool_eco1)
  CURRENTS BEV_POOL SHIFT PASS: build/handoff/bev_pool/bev_pool_bump_currents_shift.txt (bev_pool_eco1_shift)

The bumps add up to the runs' power within 0.001%: 777.93 mA a net in func
(at most 66.9 mA at bump r6c12 on VDD and 71.2 mA at r2c7 on VSS) and
391.89 mA in shift, and a partition's pins to 125.92 mA and 63.14 mA. The
memory BIST fault run with a stuck bit failed, as it must (``BIST FAIL at
2590.300 ns: MBIST_STATUS 0x00003f06, expected DONE alone (failing
partitions 111111)``), and ``make reports`` wrote the four excerpts in
``runs/reports/``, reading the edge offsets from a copy of the ``make
signoff`` log as before.

What was not checked
--------------------

* The release run is of ``d0fc430``. The commits after it change how CI and
  the flow schedule their steps and where the ECO's sessions take their SPEF
  (``runs/ci-time-1.rst``); the release run did not build with them. CI's
  clean clones of them built the same final DEFs and the same ECO timing
  report, byte for byte apart from dates, and the proofs were run on their
  own clone (mutant-proofs-1).
* ``make signoff-release-1.0`` as fixed in ``4153e7d`` was not run; its
  checks ran by hand with the same variables (above).
* Mutant survivors are answered by proofs with the limits that
  ``runs/mutant-proofs-1.rst`` lists, two links of mutant 5's argued.
