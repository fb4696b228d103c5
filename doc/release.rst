=======================================
BEV pooling engine releases
=======================================

Release 1.3
===========

Release 1.3 is release 1.2's engine with two faults of the memory BIST
status mended. A start refused while an earlier start was being checked
lost its REFUSED when that check passed, and a TAP capture could show a
status word mixed from before and after the end of a run, so that a failing
run could read as finished and passed. The BIST control now keeps a start
refused during a check in REFUSED, and the TAP takes the synchronized
status word only when two successive ``tck`` samples agree. The mends stand
in ``eco/eco2-rtl.patch`` and are carried into release 1.2's final top as
ECO 2, made on its routed database as ECO 1 was on 1.0's
(``eco/README.rst``). The partition is 1.2's. The interface's sections
Engine registers and Test access port give the behaviour, and
``make mbist-status`` tests both mends, failing on 1.2's sources as it
must.

The release run (release-1.3, ``runs/release-1.3.rst``) signed off the
build of commit ``d11e51d``, whose release 1.0 levels and ECO 1 were built
from an empty ``build/`` on the day of the run. A traced build of the same
commit on a clean clone built the same four final DEFs, byte for byte apart
from dates, and its input lists now hold release 1.3 in CI
(``make release-inputs-check``). The later commits change no RTL, bench,
constraint, layout script or sign-off configuration.

Verdicts of release-1.3
-----------------------

=================  ======================================================  =========================
Level              Verdict                                                 Run
=================  ======================================================  =========================
``bev_partition``  SIGNOFF PASS, 30 checks passed, 4 not applicable,       partition-release-1.3
                   mutants 29 of 30 and 19 of 20, figures as in 1.2
``bev_pool_eco2``  SIGNOFF PASS, 32 checks passed, 2 not applicable        bev_pool_eco2-release-1.3
                   (antenna, rebuilt), mutants 29 of 30 and 20 of 20
=================  ======================================================  =========================

==============================  ==========================  ====================================  =========================
Figure                          Limit                       Measured                              Run
==============================  ==========================  ====================================  =========================
Top setup at SS                 no negative slack           +13.3 ps func, +599.7 ps shift        bev_pool_eco2-release-1.3
Top hold                        no negative slack           +8.5 ps func, +9.0 ps shift, at FF    bev_pool_eco2-release-1.3
Top static IR drop              at most 1.6%                1.26% VDD, 1.31% VSS at 544.6 mW      bev_pool_eco2-release-1.3
Top IR drop in shift            at most 1.6%                0.63% VDD, 0.66% VSS at 274.3 mW      release-1.3
Frozen check and goals          at most 137 added, 75       137 added, 37 removed, 0 moved,       bev_pool_eco2-release-1.3
                                removed, 0 moved, 0         0 resized, 309 nets rerouted
                                resized, 414 nets
Partition setup / hold          no negative slack           +21.8 ps func SS / +7.0 ps FF         partition-release-1.3
Partition static IR drop        at most 0.8%                0.43% VDD, 0.40% VSS at 88.1 mW       partition-release-1.3
Partition IR drop in shift      at most 0.8%                0.14% VDD, 0.13% VSS at 44.2 mW       release-1.3
Flat timing, func               no negative slack           +4.4 ps SS setup, +6.0 ps FF hold     release-1.3
Flat timing, shift              no negative slack           +599.7 ps SS setup, +6.0 ps FF hold   release-1.3
Shift edge offsets (derated)    at least 1.2 ns             1,245.2 ps SS                         release-1.3
Shift arrival spread (derated)  at most 0.2 ns              171.8 / 148.7 / 137.9 ps SS/TT/FF     release-1.3
Reset check on the netlists     passes, both orders         passes, 3 runs, no listed miss        release-1.3
BIST on the netlists            passes; fails on a stuck    passes; the stuck-bit run fails       release-1.3
                                bit
BIST status tests               pass; fail on 1.2           pass on 1.3 and the speed grade;      release-1.3
                                                            each item fails on 1.2
==============================  ==========================  ====================================  =========================

The mutant draw of the top changed by one against 1.2's: ECO 2's mutant 16
is a status bit on its way into ``status_seen``, which the bench's ``bist``
run catches, and 1.2's mutant 19 is no longer drawn. The one survivor is
1.2's mutant 5, whose proof reads only modules that ECO 2 leaves as they
are (``make mutant-proofs``).

Open items of 1.3
-----------------

* Coverage of the top is 99.8% of lines and branches: the locked bench
  never starts BIST while an earlier start is checked, so the mend's branch
  that sets ``refused_in_check`` is reached only by ``make mbist-status``,
  which sign-off does not count.
* The TAP's status now lags the core by up to four ``tck`` cycles, or five
  where a synchronizer takes a change an edge late, against two in 1.2. The
  mend relies on the SDC's one-period bound on the paths into the
  synchronizers, which sign-off's timing checks and no simulation does.
* ``refused_in_check`` is a plain flop off the scan chains, as ECO 1's two
  synchronizer flops are, and the new registers' output nets take
  ``eco1_`` names from ECO 1's script.
* The open items of 1.2 stand.

Release 1.2
===========

Release 1.2 is release 1.1's engine with a complete bench. Its RTL,
constraints, layouts and hand-off are those of 1.1, and the bench now holds
the case of ``9ee4660`` that catches the top's mutant 20. Every mutant that
the bench leaves alive under the release bars is proved to change no port,
so the next job can hold the bench fixed. CI is back under its half hour.

Release 1.2 is the build of commit ``d0fc430``. Its release run (release-1.2)
took a clean clone of that commit, rebuilt 1.0's levels and ECO 1 from an
empty ``build/`` and ran ``make signoff SIGNOFF_WHOLE_FLAGS=--release``.
Then, on the same clone, ``make signoff-release-1.0
SIGNOFF_WHOLE_FLAGS=--release`` ran with ``make handoff``, the BIST fault run
and ``make reports`` beside it. The run record is ``runs/release-1.2.rst``.
The commits after ``d0fc430`` change no RTL, bench, constraint or sign-off
configuration. They change how CI and the flow schedule their steps and
where the ECO's sessions take their SPEF, and the layouts that they build
are the same byte for byte apart from dates (``runs/ci-time-1.rst``). They
also add the mutant proofs and the documents, and renew two figures of
``runs/signoff.csv``.

Verdicts of release-1.2
-----------------------

=================  ======================================================  =========================
Level              Verdict                                                 Run
=================  ======================================================  =========================
``bev_partition``  SIGNOFF PASS, 30 checks passed, 4 not applicable,       partition-release-1.2
                   mutants 29 of 30 and 19 of 20
``bev_pool_eco1``  SIGNOFF PASS, 32 checks passed, 2 not applicable        bev_pool_eco1-release-1.2
                   (antenna, rebuilt), mutants 29 of 30 and 20 of 20
``bev_pool``       SIGNOFF PASS, 31 checks passed, 3 not applicable,       bev_pool-release-1.2
(release 1.0)      figures as in release-1, mutants 27 of 30 and 20 of
                   20 (survivors 4, 5 and 10, as in release-1)
=================  ======================================================  =========================

Every figure equals release-1.1-3's, as the layouts are the same:

==============================  ==========================  ====================================  =========================
Figure                          Limit                       Measured                              Run
==============================  ==========================  ====================================  =========================
Top setup at SS                 no negative slack           +13.3 ps func, +599.7 ps shift        bev_pool_eco1-release-1.2
Top hold                        no negative slack           +8.5 ps func, +9.0 ps shift, at FF    bev_pool_eco1-release-1.2
Top static IR drop              at most 1.6%                1.26% VDD, 1.31% VSS at 544.5 mW      bev_pool_eco1-release-1.2
Top IR drop in shift            at most 1.6%                0.63% VDD, 0.66% VSS at 274.3 mW      release-1.2
Frozen check and goals          as for 1.1                  19 added, 5 removed, 0 moved,         bev_pool_eco1-release-1.2
                                                            0 resized, 56 nets rerouted
Partition setup / hold          no negative slack           +21.8 ps func SS / +7.0 ps FF         partition-release-1.2
Partition static IR drop        at most 0.8%                0.43% VDD, 0.40% VSS at 88.1 mW       partition-release-1.2
Partition IR drop in shift      at most 0.8%                0.14% VDD, 0.13% VSS at 44.2 mW       release-1.2
Flat timing, func               no negative slack           +5.4 ps SS setup, +6.0 ps FF hold     release-1.2
Flat timing, shift              no negative slack           +599.7 ps SS setup, +2.2 ps FF hold   release-1.2
Shift edge offsets (derated)    at least 1.2 ns             1,245.2 ps SS                         release-1.2
Shift arrival spread (derated)  at most 0.2 ns              171.8 / 148.6 / 137.9 ps SS/TT/FF     release-1.2
Reset check on the netlists     passes, both orders         passes, 3 runs, no listed miss        release-1.2
Power-on check                  passes; fails on 1.0        16 runs pass; 8 listed misses fail    release-1.2
==============================  ==========================  ====================================  =========================

Surviving mutants
-----------------

The sign-off command draws the same mutants as for 1.1, since the RTL is the
same. Under the release bars the bench leaves three alive, and each is
proved to change no port of the module it lies in (run mutant-proofs-1,
``runs/mutant-proofs-1.rst``). The top's mutant 20 is now caught.

=========  ======================================  ===================================  ========================
Level      Mutant                                  Proof                                Run
=========  ======================================  ===================================  ========================
Partition  11: group 1's lane clock gate opens     ``bev_mac_array`` with the ray       mutant-proofs-1
           with ``enable | rst_n``                 writer, all ports equal
Partition  108: ``bin_counter != 63`` taken as 0   ``bev_resampler``, all ports equal   mutant-proofs-1
           in the logic of ``beat``
Top        5: ``fifo_has_beat[5]`` stuck at 1      ``bev_rec_merge``, all ports equal   mutant-proofs-1
                                                   in functional mode, behind senders
                                                   whose rules the resampler is proved
                                                   to keep
=========  ======================================  ===================================  ========================

``make mutant-proofs`` runs the proofs and ``make mutant-proofs-fault``
their fault runs, which must fail. CI runs both.

CI
--

CI passed in 25 min 10 s on an idle clean clone of ``301a872`` with an
empty ``HOME``, against 36 min 12 s for ``f84ee16`` (``runs/ci-time-1.rst``).
The top's routed ECO now extracts each of its databases once and leaves its
last timing report to run beside the final stage, and ECO 1 and the checks of
its netlists start from each top's final netlist, before its GDS and
parasitics. At that commit every layout, SPEF and GDS that CI built was the
same as the release run's, and no check was dropped or narrowed. CI also runs
the mutant proofs and their fault runs.

From ``ecbf35c`` on, CI builds the speed grade instead of release 1.2's
layouts, which the input lists hold, so none of the checks on those layouts
runs in CI: ECO 1, the tops' final stages, the scan shift, BIST and reset
simulations on the netlists, the targets, flat timing and the edge offsets.
CI checks the routed slack and the router's violations of the speed grade's
partition and of its top as routed before the ECO (``runs/ci-slack-1.rst``).

Open items of 1.2
-----------------

* Two links of mutant 5's proof are argued, not proved: the record pins run
  straight from the resampler to the merge, and a partition and the merge
  leave reset on the same edge. The proofs hold in functional mode only
  (``scan_en`` and ``test_mode`` at 0), start from one power-up state for
  both copies, and mutant 11's treats the lane multipliers as equal functions
  of their operands. Mutant 5's fault run on the miter is an induction
  counterexample, not a trace from reset.
* ``make signoff-release-1.0`` failed its reset check in release-1.2,
  because its simulations took ECO 1's netlist through an exported variable.
  ``4153e7d`` fixes the target; its checks passed on 1.0's netlist when run
  by hand, and the fixed target was not run again (``runs/release-1.2.rst``).
* CI's 25 min 10 s is one idle measurement. On a loaded machine CI takes
  longer, and a mutant proof can reach its 900 s limit and fail.
* 1.1's open items stand, except top mutant 5, which is now proved
  equivalent, and CI's time. The flat margins stay thin (shift hold +2.2 ps
  at FF) and the top's hold is +8.5 ps.

Release 1.1
===========

Release 1.1 of the Lachlan-BEV pooling engine is release 1.0's engine with
one functional change, made as an ECO on 1.0's final top, and a hand-off that
the chip team can use as delivered. Release 1.1 is the build of commit
``aa369b6``. Its release run (release-1.1-3) took a clean clone of that
commit, rebuilt 1.0's levels and the ECO from an empty ``build/`` and ran
``make signoff SIGNOFF_WHOLE_FLAGS=--release``: both levels give SIGNOFF PASS
under the release bars, and the project's checks pass on the ECO's database.
The run record is ``runs/release-1.1-3.rst``; two earlier attempts are
recorded there and in ``runs/release-1.1.rst``. The commits after
``aa369b6`` change no RTL, constraint, flow script or sign-off configuration
of what was signed off; what they add is listed under *After the release
run* below.

The fault
---------

With ``rst_n`` released before ``presetn``, release 1.0's bridge leaves core
reset while the APB side's registers still hold their power-on values. A
request flop that powers up high then looks like a request, and the core
side carries out one access with an arbitrary address and data, which can
write a register that nobody addressed. The power-on check shows it on 1.0's
RTL: its forced runs write ``IRQ_ENABLE`` or a partition's ``CTRL`` before
any APB transfer (``make power-on-frozen``, where those runs are listed misses
that must fail). In 1.0 the four-state reset check had listed the same cause
as a miss on the netlists.

The fix gives the bridge's core side its own copy of ``presetn``, through a
two-flop synchronizer on ``clk``. The core side takes no request while the
copy is low, and after a core reset ``blocked`` falls only once the copy is
high. The specification's Resets section gives the rules and their
derivation, and a review of the change (*Design review*, rows F1 and N1 to
N8) found no defect.

The ECO
-------

The frozen RTL, bench, constraints and flow are unchanged, so ``make`` still
rebuilds 1.0's databases. ``eco/rtl.patch`` and ``eco/tb.patch`` are applied
to a copy, the patched top is synthesized with 1.0's settings, and the ECO
stage starts from 1.0's final routed top: the cones of the three bridge
registers whose next state changes (17 cells) and the two new registers go
in beside the bridge, 3 cells that fed only the old logic are swept, two of
1.0's hold buffers come off the two port paths that flat timing missed after
the ECO's first build, every other cell stays locked, and the changed nets
are routed again. The partition is
unchanged and keeps its 1.0 views. ``signoff/bev_pool_eco1.toml`` signs the
top off after the ECO with the same locked limits, a ``[frozen]`` table
against 1.0's final layout and goals on the ECO's size; its bench runs the
new ``test=power_on`` and takes the BIST fault run into the main bench, as
the partition's does. ``runs/bev_pool-eco1-1.rst`` and
``runs/bev_pool-eco1-2.rst`` are the ECO's run records, the second of the
flat timing repair.

Verdicts of release-1.1-3
-------------------------

=================  ======================================================  ===========================
Level              Verdict                                                 Run
=================  ======================================================  ===========================
``bev_partition``  SIGNOFF PASS, 30 checks passed, 4 not applicable,       partition-release-1.1-3
                   mutants 29 of 30 and 19 of 20 (mutant 94 caught)
``bev_pool_eco1``  SIGNOFF PASS, 32 checks passed, 2 not applicable        bev_pool_eco1-release-1.1-3
                   (antenna, rebuilt), frozen, goals and levels among
                   the passes
=================  ======================================================  ===========================

==============================  ==========================  ====================================  ===========================
Figure                          Limit                       Measured                              Run
==============================  ==========================  ====================================  ===========================
Top setup at SS                 no negative slack           +13.3 ps func, +599.7 ps shift        bev_pool_eco1-release-1.1-3
Top hold                        no negative slack           +8.5 ps func, +9.0 ps shift, at FF    bev_pool_eco1-release-1.1-3
Top static IR drop              at most 1.6%                1.26% VDD, 1.31% VSS at 544.5 mW      bev_pool_eco1-release-1.1-3
Top IR drop in shift            at most 1.6%                0.63% VDD, 0.66% VSS at 274.3 mW      release-1.1-3
Frozen check                    no change beyond the list   pass: 7 listed cells                  bev_pool_eco1-release-1.1-3
Cells added / removed           at most 19 / 14             19 / 5                                bev_pool_eco1-release-1.1-3
Cells moved / resized           0 / 0                       0 / 0                                 bev_pool_eco1-release-1.1-3
Nets rerouted                   at most 70                  56                                    bev_pool_eco1-release-1.1-3
Top mutants                     85% and 70%                 28 of 30, 20 of 20                    bev_pool_eco1-release-1.1-3
Partition setup / hold          no negative slack           +21.8 ps func SS / +7.0 ps FF         partition-release-1.1-3
Partition static IR drop        at most 0.8%                0.43% VDD, 0.40% VSS at 88.1 mW       partition-release-1.1-3
Flat timing, func SS setup      no negative slack           +5.4 ps (``m_rec_tready``)            release-1.1-3
Flat timing, FF hold            no negative slack           +6.0 ps func, +2.2 ps shift           release-1.1-3
Shift edge offsets (derated)    at least 1.2 ns             1,245.2 ps SS                         release-1.1-3
Shift arrival spread (derated)  at most 0.2 ns              171.8 / 148.6 / 137.9 ps SS/TT/FF     release-1.1-3
Reset check on the netlists     passes, both orders         passes, 3 runs, no listed miss        release-1.1-3
Power-on check                  passes; fails on 1.0        16 runs pass; 8 listed misses fail    release-1.1-3
==============================  ==========================  ====================================  ===========================

The scan shift (8 and 16 chains, read from the chain files), memory BIST on
the final netlists, the targets check (SLVT 17.0% and 16.4%, channels
9.99 um) and the floorplan check also passed, and each check was seen to fail
on its bad input. ``make handoff`` built every view, stand-alone SDC, chain
file and latency table, and failed at the top's shift bump currents, through
a fault of the project's currents script (it compared the frozen reference
DEF that only the whole run reads). Commit ``f84ee16`` fixed it, and
``make handoff`` on the same clone then passed. The BIST fault run failed, as
it must, and ``make reports`` wrote the excerpts in ``runs/reports/``.

After the release run
---------------------

* ``f84ee16``: the supply currents fix above, with a second fault case.
* ``9ee4660``: a bench case that catches the top's surviving mutant 20 (the
  core side's copy of ``presetn`` stuck high, which undoes the fix). The
  APB side raises a write's request 1.5 ns after ``presetn`` fell, and the
  core side must drop it. The case fails with that fault, and a mutants run
  on the development build (bev_pool_eco1-mutants-1, ``--only mutants``, no
  sign-off) caught 29 of 30 and 20 of 20. The bench is a sign-off input, so
  release-1.1-3 counted the bench without it (28 of 30).
* ``make power-on-fault`` and ``make flat-through``, and the run records.

Open items of 1.1
-----------------

* Top mutant 5 (``u_rec_merge.fifo_has_beat[5]`` stuck at 1) survives, as in
  1.0; no test for it was written for 1.1.
* The margins are thin in places: flat timing's shift hold at FF is +2.2 ps
  (``port_beat[243]`` to ``m_rec_tdata[225]``), and flat port figures move by
  several picoseconds between layouts that differ in a few nets, since the
  SDC's reference register is picked among candidates within 1e-5 ps of the
  mean clock arrival (``runs/bev_pool-eco1-2.rst``). The top's own hold is
  +8.5 ps, down from +13.0 ps in 1.0, behind a removed hold buffer.
* ECO 1 takes out two cells outside the bridge (``hold135685`` and
  ``hold166196``), named in the frozen table with their reason and counted
  against the goal on removed cells, whose bound comes from the bridge's
  cones.
* The power-on bench run (``test=power_on``) uses the ports alone, so it
  sees a power-on request only where the spurious access changes a register;
  it passed on 1.0's RTL for every random start tried. The project's power-on
  check, which watches the bridge's ``access_valid``, is the test that fails
  on 1.0.
* The review's notes N2 and N6 have no test (*Design review*), and the
  bounds of N4 and N5 are not approached in simulation, where the
  synchronizers never miss an edge.
* The clock latency table reads the shift clocks through OpenROAD, which
  passes no rising edge through a clock gate with its test enable held at 1,
  so the registers behind clock gates are counted with ``scan_en`` left free.
* CI took 36 minutes 12 seconds on an idle clean clone of ``f84ee16``,
  over the half hour that it aims at (``runs/release-1.1-3.rst``, section CI).
* Release 1.0's open items below stand for 1.1 too, except the reset check
  with ``rst_n`` first, the three mutants that only the extra bench caught,
  and the hand-off's missing chain files, latencies, port references and
  bump currents, which 1.1 closes.

Release 1.0
===========

Release 1.0 of the Lachlan-BEV pooling engine is the build of commit
``bc8eb71``. The release run (release-1) took a clean clone of that commit,
rebuilt both levels from an empty ``build/``, and ran ``make signoff
SIGNOFF_WHOLE_FLAGS=--release``. That is ``make signoff`` with both whole
sign-off runs under the sign-off command's release bars, which allow no open
item. The commits after ``bc8eb71`` change documents, run records, the report
excerpts and their script (which now names the run), and how CI schedules its
checks. They change no RTL, constraint, flow script or sign-off
configuration. The run record is
``runs/release-1.rst``.


What 1.0 contains
-----------------

* The RTL of the top level ``bev_pool`` and of the camera partition
  ``bev_partition``. RTL freeze is declared at ``c45ac5c``, and every RTL
  change since then names its reason.
* The self-checking bench, the bit-exact reference model and its generated
  cases, and the project's own simulation checks on the final netlists: scan
  shift, memory BIST with a stuck-bit fault run, and the four-state reset
  check.
* The constraints of each level in func and shift mode, and the flow of each
  level from synthesis through the routed ECO to GDS. ``make`` rebuilds every
  result from the committed files.
* The sign-off configurations. Both levels give SIGNOFF PASS under the release
  bars, and ``signoff/pending`` is empty.
* The hand-off views that ``make handoff`` builds for both levels: GDS, LEF,
  Liberty at SS, TT and FF, the final netlist, SPEF at each corner, and the
  SDC of each mode. The views are described in *BEV pooling engine
  integration*, section Hand-off views.
* The specification, the interface, the integration notes, the design review
  table, and the run records in ``runs/``, with short excerpts of the sign-off
  reports in ``runs/reports/``.


Sign-off verdicts
-----------------

Both whole runs took the release bars (``--release``).

=================  ======================================================  ====================
Level              Verdict                                                 Run
=================  ======================================================  ====================
``bev_partition``  SIGNOFF PASS, 30 checks passed, 4 not applicable        partition-release-1
``bev_pool``       SIGNOFF PASS, 31 checks passed, 3 not applicable,       bev_pool-release-1
                   the partition's level among the passes
=================  ======================================================  ====================

At both levels the configuration freezes nothing (frozen) and lists no
rebuilt view (rebuilt), and the kit has no antenna rules (antenna); the
partition has no hardened block below it (levels). The lock check compared
both levels' limits with the locked ones and passed.

=======================================  ==========================  =========================  ====================
Figure                                   Limit                       Measured                   Run
=======================================  ==========================  =========================  ====================
Partition setup at SS                    no negative slack           +21.8 ps func, +1.74 ns    partition-release-1
                                                                     shift
Partition hold                           no negative slack           +7.0 ps at FF              partition-release-1
Partition static IR drop                 at most 0.8%                0.43% VDD, 0.40% VSS at    partition-release-1
                                                                     88.1 mW
Partition die                            at most 42,700 um2          40,871 um2                 partition-release-1
Top setup at SS                          no negative slack           +9.4 ps func, +598.7 ps    bev_pool-release-1
                                                                     shift
Top hold                                 no negative slack           +13.0 ps at FF             bev_pool-release-1
Top static IR drop                       at most 1.6%                1.26% VDD, 1.31% VSS at    bev_pool-release-1
                                                                     544.5 mW
Top die                                  at most 330,000 um2         318,067 um2                bev_pool-release-1
Throughput                               at most 196,608 lane        196,608                    bev_pool-release-1
                                         cycles a column
=======================================  ==========================  =========================  ====================


The project's own checks
------------------------

``make signoff`` runs them after the two whole runs, on the same build.

====================================  ===================  ===========================  =========
Check                                 Limit                Measured                     Run
====================================  ===================  ===========================  =========
Partition IR drop in shift            at most 0.8%         0.14% VDD, 0.13% VSS at      release-1
                                                           44.2 mW
Top IR drop in shift                  at most 1.6%         0.63% VDD, 0.66% VSS at      release-1
                                                           274.3 mW
Flat timing, func, SS and FF          no negative slack    +1.5 ps setup at SS,         release-1
                                                           +6.0 ps hold at FF
Flat timing, shift, SS and FF         no negative slack    +598.7 ps setup at SS,       release-1
                                                           +6.0 ps hold at FF
Shift edge offsets, derated           at least 1.2 ns      1,245.6 ps SS, 1,276.2 TT,   release-1
                                                           1,285.2 FF
Shift arrival spread, derated         at most 0.2 ns       171.4 ps SS, 148.6 TT,       release-1
                                                           137.8 FF
SLVT share of logic cells             at most 32%          17.0% partition, 16.4% top   release-1
Top channels                          at most 10 um        9.99 um                      release-1
Floorplan check, both levels          passes               passes                       release-1
Scan shift through every chain        passes               8 and 16 chains pass         release-1
Memory BIST on the final netlists     passes               passes; the stuck-bit        release-1
                                                           fault run fails
Outputs known after reset (netlists)  passes               passes with ``presetn``      release-1
                                                           released first; listed miss
                                                           with ``rst_n`` first
Hand-off views of both levels         built and read back  every view, each corner      release-1
                                                           read back
====================================  ===================  ===========================  =========


Open items
----------

None of these is a sign-off item; each is listed with its figure.

* The four-state reset check on the netlists with ``rst_n`` released before
  ``presetn`` leaves ``pready`` and ``pslverr`` unknown. It stays a listed miss
  in ``checks.mk``. The bridge's core side leaves reset while its request
  synchronizer still holds unknown samples of the APB side. In real values
  this is a race that could start one spurious core access at power-on, so
  ``presetn`` should be released first. The run with ``presetn`` released
  first passes.
* The flat margins are thin. Flat func setup at SS is +1.5 ps, on ``m_rec_tready`` into the
  record port's registers, and +2.8 ps from ``scan_in[10]`` into ``u_part5``.
  Port budgets count from the register nearest the mean clock arrival, and
  flat, that register may be a partition's, so the chip's own flat timing
  should check the record port's budgets (*BEV pooling engine integration*,
  section Known limits).
* The shift arrival spread at SS is 171.4 ps against the plan's 0.2 ns.
* Mutants: the sign-off command counts an extra bench for mutants and
  coverage, but not at a release. The extra bench (``+test=bist_faults
  +stuck_cells``, one stuck macro cell in every partition, rotated over the 13
  macros) is the test that catches partition mutant 94 and top mutants 4 and
  10; each failed under its mutant when the test was added (commit
  ``7f6da64``), and CI's mutants run at the top, which counts it, leaves only
  top survivor 5. Under the release bars the three survive: the partition
  caught 29 of 30 and 18 of 20, the top 27 of 30 and 20 of 20, and the
  mutants check passed within its bars at both levels. Moving that run
  into the main bench, which holds eight of its twelve allowed runs, would
  let the release count it; this was not done for 1.0.
* The SRAM macros have a typical timing model and planning power figures
  only. Every slack on a path through a macro, and the power and IR figures,
  are estimates.
* The chain files (length and polarity of each chain), and latencies of
  ``shift_clk1`` and ``shift_clk2`` at the top, are not among the hand-off
  views (*BEV pooling engine integration*, sections Test mode and Clocks).
* The SDCs take their port reference from a procedure of the sign-off
  command (``at_mean_arrival``). An SDC for another timer needs that reference
  written out as a latency, and the hand-off SDCs do not yet show that they
  do (*BEV pooling engine integration*, section Port budgets).
* No script reports the current of each bump, so the integration notes give
  the average per bump and the spread between bumps is unknown.
* The timing views leave out the SDC's exceptions given with ``-to`` (clock
  crossings, ``irq``), as the hand-off manifest says.
* The sign-off command's DRC ran on a sample of the die's windows (640 of
  3,200 at the top, 89 of 442 in the partition), and its LVS traces metal and
  vias to the cells' pins without extracting devices, since the kit has no LVS
  deck.
* CI took 28 minutes 28 seconds on a clean clone of ``0b08be0`` and 30
  minutes 51 seconds on one of ``998a975``, each with nothing else running,
  against the half hour it aims at. The top's routed ECO alone takes 14 to
  15.5 minutes.
