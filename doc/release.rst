=======================================
BEV pooling engine release 1.0
=======================================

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
=================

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
=================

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
========================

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
==========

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
