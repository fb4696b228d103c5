ECO 2 on release 1.2's top (bev_pool-eco2-1)
============================================

ECO 2 carries the memory BIST status mend (``eco/eco2-rtl.patch``) into the
final top of release 1.2, which is release 1.0's top after ECO 1. This
record is of the development build, a copy of a build of release 1.2's two
levels and ECO 1 from an empty ``build/``, on which ECO 1's stages were found
current, and of the sign-off groups and project checks run on it. No whole
sign-off of ECO 2 has run yet.

Synthesis and the compared registers
------------------------------------

Synthesis of the mended top took 30 s and gave 34,807 cells against ECO 1's
34,581. ``eco/eco2_cones.py`` compared the registers of both scopes:

==================  ========  ==================  ==========  ========  ==============
Scope               Compared  Exhaustively        Changed     Added     Cells to create
==================  ========  ==================  ==========  ========  ==============
``u_mbist_ctrl.``   36        18                  1           1         27
``u_tap.``          66        66                  10          20        89
==================  ========  ==================  ==========  ========  ==============

The TAP's changed registers are ``dr_shift[1]`` to ``dr_shift[10]`` and its
new ones ``status_last[9:0]`` and ``status_seen[9:0]``. In the BIST control
``refused_in_check`` is new and ``refused`` changes. A first run with
``eco/cones.py`` alone, outside the flow, found ``refused`` unchanged: its
cone has 27 leaves, so it is compared on 8,192 random vectors, and it reads
``refused_in_check`` only where the partitions' 18 status bits let the check
pass. ``eco2_cones.py`` counts a register whose cone reads a new register as
changed. The eleven changed registers' cones in ECO 1's netlist hold 75
cells.

The first edit run, whose run script joined the edits and then sourced
``eco1.tcl``, stopped in ``eco1.tcl``::

  Error: eco2.tcl, 21 invalid command name "NULL": a call before this one found nothing

``cones.py`` had clocked the new TAP registers as ``u_tap.state[3]``, and
``eco1.tcl`` looks registers up by name without the cell suffix. The
database holds ``u_tap.state[3]$_DFF_PN1__26``, the tie cell of that
register's set from the layout flow's tie repair, under the same name, and
the lookup took the tie cell. ``u_tap.instruction[0]`` and ``u_tap.tdo``
share their names the same way, and the cones read ``state[3]`` and
``instruction[0]``. ``eco/eco2_edits.tcl``, which ``eco1.tcl`` now reads as
its edits, gives those leaves as pins of the register's instance and clocks
each new TAP register from its own bit's synchronizer flop.

Layout
------

The edit stage took 60 s and the final stage (GDS, extraction and timing)
3 min 23 s. Both ran again after comments of ``eco2_edits.tcl`` changed
(3 min 40 s) and gave the same netlist and DEF, dates aside. The router rerouted the changed nets in six passes (203, 69, 42,
13, 9 and 0 violations), and its violation report is empty. Antenna check:
no violation. ``build/bev_pool_eco2/final/touched.rpt`` against ECO 1's
final DEF:

===========================================  ======
Change                                       Count
===========================================  ======
Logic cells added (116 cells, 21 registers)  137
Logic cells removed                          37
Cells moved or resized                       0
Filler and decap cells added / removed       178 / 168
Filler and decap cells changed in size       66
Nets added / removed                         137 / 37
Nets whose wiring or pins changed            136
===========================================  ======

Four of the removed cells fed only ``refused`` and 33 only the ten
``dr_shift`` bits. The new registers took four clock leaves:
``clknet_leaf_24__20122_`` (``refused_in_check``, beside ``refused``) and
the three ``tck`` leaves of the status synchronizer.

Timing before and after
-----------------------

==============================  =====================  =====================
Figure                          ECO 1 (this build)     ECO 2
==============================  =====================  =====================
Final timing, setup / hold      +14.8 / +7.9 ps        +14.8 / +7.9 ps
``tck`` hold at FF, worst       +23.1 ps               +17.9 ps
Sign-off setup, func SS         +13.3 ps               +13.3 ps
Sign-off hold, func FF          +8.5 ps                +8.5 ps
Sign-off setup, shift SS        +599.7 ps              +599.7 ps
Sign-off hold, shift FF         +9.0 ps                +9.0 ps
Flat timing, func setup SS      +5.4 ps                +4.4 ps
Flat timing, func hold FF       +6.0 ps                +6.0 ps
Flat timing, shift setup SS     +599.7 ps              +599.7 ps
Flat timing, shift hold FF      +2.2 ps                +6.0 ps
Shift edge offset / spread, SS  1,245.2 / 171.8 ps     1,245.2 / 171.8 ps
==============================  =====================  =====================

ECO 1's sign-off figures are those of its release run
(bev_pool_eco1-release-1.2); its flat timing ran again on this build
(flat-timing-eco1-dev-1) and read as release-1.2 did. ECO 2's come from
bev_pool_eco2-early-1, flat-timing-eco2-1 and edge-offsets-eco2-1. The new
``tck`` hold worst is ``u_status_sync.q[0]`` to ``status_last[0]``, on one
clock leaf. Flat timing's two port figures moved without a change to their
paths, since the ECO's clock sinks move the mean arrival from which the port
budgets are counted, as ECO 1's did (``runs/bev_pool-eco1-2.rst``):
``m_rec_tready`` to ``u_rec_merge.port_beat[120]`` lost 1.0 ps, and shift
hold at FF is now set inside ``u_part3`` (+6.0 ps) rather than at
``m_rec_tdata[225]`` (+2.2 ps).

Sign-off groups and checks
--------------------------

``signoff run signoff/bev_pool_eco2.toml --only
frozen,goals,equiv,rtl,crossings,structure,slack`` (bev_pool_eco2-early-1,
9 min 40 s) passed structure, equiv, crossings, rtl, frozen and slack, and
goals failed on the two locked goals alone, whose figures come from the bench
and placement groups that the run left out. A second run with
``--only goals,frozen,bench,placement`` (bev_pool_eco2-goals-1, 3 min 34 s)
passed all four, goals with 7 of 7 items:

================  =====  =====
Figure            Value  Goal
================  =====  =====
cells_added       137    137
cells_removed     37     75
cells_moved       0      0
cells_resized     0      0
nets_rerouted     309    414
================  =====  =====

The project's checks on ECO 2's netlists (``CHECK_TOP=bev_pool_eco2``):

=====================================  ======  ========  ==================================
Check and run                          Result  Time      Notes
=====================================  ======  ========  ==================================
``make flat-timing``                   PASS    2 min     four cases; fails on a missing
(flat-timing-eco2-1)                                     SPEF, as it must
``make edge-offsets``                  PASS    2 min     SS, TT and FF
(edge-offsets-eco2-1)
``make final-sims``                    PASS    11 min    scan shift through 8 partition and
(final-sims-eco2-1)                                      16 top chains, BIST on the
                                                         netlists, reset check (3 runs, no
                                                         listed miss)
``make equiv-pool``                    PASS    24 s      the final netlist against the
(equiv-eco2-1)                                           mended RTL
=====================================  ======  ========  ==================================

The crossings group also passed on release 1.0's and ECO 1's tops with the
BIST status crossing moved into their own settings. ``make design-check``
passed on all seven configurations, ECO 2's among them (8 min 19 s), and
``make stage-slack route-drc`` read ECO 2's final timing and router report
as clean.

Coverage
--------

``signoff run signoff/bev_pool_eco2.toml --only coverage``
(bev_pool_eco2-coverage-1) passed at 99.82% of lines and 99.81% of branches,
against 100% on release 1.2's sources. The one point left is the mend's own
branch in the BIST control::

  bev_mbist_ctrl.sv:141  if (check_request && (apb_start || tap_rise)) begin

No run of the locked bench starts BIST while an earlier start is checked, so
``refused_in_check`` is never set in simulation, and neither mutant run drew
a mutant there.

Mutants
-------

``signoff run signoff/bev_pool_eco2.toml --only mutants``
(bev_pool_eco2-mutants-1, 5 min 46 s) caught 29 of 30 mutants over all
modules and 20 of 20 in control logic. The one survivor is mutant 5,
``u_rec_merge.fifo_has_beat[5]`` stuck at 1, release 1.2's known survivor.
ECO 1's run on the same build (bev_pool_eco1-mutants-dev-1) drew the same
mutants but one: ECO 2's mutant 16 is new, ``u_tap.status_sync[5]`` stuck at
1 on the way into ``status_seen`` (caught by the ``bist`` run), so ECO 1's
mutants 16 to 18 are ECO 2's 17 to 19 and ECO 1's mutant 19 (a bit of the
TAP's next state) is no longer drawn. Mutant 0 is the same expression, six
lines lower in the BIST control. The survivor's proof reads
``bev_rec_merge.sv`` and ``bev_resampler.sv``, which ECO 2 leaves as they
are, and ``make mutant-proofs-top`` passed on this build (3 of 3, 7 min 55 s).

What is not checked
-------------------

The locked bench passes on release 1.2's RTL and on ECO 2's, so none of its
runs tells either fault from its mend, and it never takes the branch that
sets ``refused_in_check``. The tests of both mends stand outside it, in
``tests/mbist_status/`` (``make mbist-status``, which fails on release
1.2's sources). ``refused_in_check`` is a plain flop off the scan chains.

Of the sign-off groups, gatesim, size, macros, grid, routing, antenna,
power, ir, drc, lvs, corners, parasitics, clocks, electrical, sdc,
constrained, exceptions, rebuilt, levels, faults and record did not run on
this build, nor did the shift configuration. The release run's parasitics
group then failed on this layout, because the new TAP registers had bare
bus names, and ``eco/eco2_names.tcl`` mends that (``runs/release-1.3.rst``). The crossings reason of the speed
grade's top was checked only by ``signoff validate``, since its top has no
final netlist on this build.
