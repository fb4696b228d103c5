==================================
BEV pooling engine integration
==================================

The engine (``bev_pool``) is one hard block of 797.04 x 399.06 um in ASAP7
that turns image columns from six surround cameras into bird's-eye-view cell
records at 1.35 GHz. It holds six copies of the hardened camera partition
(``bev_partition``) in two rows of three, and a 45 um strip of the top's own logic
along its south edge. Columns enter on the west edge and records leave on the
east edge, both at strip height, while APB, JTAG, test, clocks and resets are
on the south edge. Supply reaches it only from a bump array over the whole
block. The function, formats and registers are given in *BEV pooling engine
specification* and *BEV pooling engine interface*. This note is for the chip
team that places the block.

Every measured figure below names the run that made it. The runs are
recorded in ``runs/``, and the open items stand in ``signoff/pending``. The
engine is **signed off** at both levels in release 1.1 (runs
partition-release-1.1-3 and bev_pool_eco1-release-1.1-3, under the release
bars, from a clean clone of commit ``aa369b6``), and in release 1.0 before it
(runs partition-release-1 and bev_pool-release-1, commit ``bc8eb71``).
Release 1.1 changes the APB bridge by an ECO on 1.0's final top, which also
takes two hold buffers off two port paths (*BEV pooling engine releases*);
the partition, the outline, the pins, the clock tree and every other cell
are 1.0's. The views come from release-1.1-3's databases, and the project's
own checks pass on them in the same run (run release-1.1-3; see Known
limits). A figure that names a run of release 1.0 was not measured again
for 1.1, or measured the same.


Outline and layers
==================

=================  ================  =============  ============================
Level              Die (um)          Signal layers  Supply
=================  ================  =============  ============================
``bev_pool``       797.04 x 399.06   M2 to M7       M8 and M9 mesh, bumps above
``bev_partition``  252.288 x 162.0   M2 to M6       M5 and M6 straps, pins on M6
=================  ================  =============  ============================

The top's outline is that of run bev_pool-release-1 and the partition's
that of run partition-release-1. The top builds its mesh on M8 and M9
over the whole block and joins the partitions from M7, so every layer up to
M9 is taken and the SoC routes nothing across the block.

The partitions stand in R0 with 10 um channels between them and at the west,
east and north edges. Partition column k (west to east) holds ``u_partk`` in
the south row and ``u_part(k+3)`` in the north row, and the column is also the
stagger group in shift. The origins follow from the placement rule in
``flow/bev_pool/partitions.tcl`` and the partition outline above.

=========  ======  =====  =====  ==================
Partition  Column  Row    Group  Origin (um)
=========  ======  =====  =====  ==================
u_part0    0       south  0      (9.936, 54.81)
u_part1    1       south  1      (272.16, 54.81)
u_part2    2       south  2      (534.384, 54.81)
u_part3    0       north  0      (9.936, 226.8)
u_part4    1       north  1      (272.16, 226.8)
u_part5    2       north  2      (534.384, 226.8)
=========  ======  =====  =====  ==================


Pins
====

The top has 681 pins, placed by ``flow/bev_pool/pins.tcl``. Buses run in bit
order, bit 0 first, from south to north on the side edges and from west to
east on the south edge. The exact position of every pin is in the LEF view.

========  ============  ======================================  ===========================================================
Edge      Layer         Span                                    Pins, in order
========  ============  ======================================  ===========================================================
West      M4 and M6     y = 3.0 to 38.0 um                      Column stream (275): ``s_col_tvalid``, ``s_col_tready``,
                                                                ``s_col_tdata``, ``s_col_tlast``, ``s_col_tdest``,
                                                                ``s_col_tuser``, ``s_col_free``
East      M4 and M6     y = 3.0 to 38.0 um                      Record stream (276): ``m_rec_tvalid``, ``m_rec_tready``,
                                                                ``m_rec_tdata``, ``m_rec_tlast``, ``m_rec_tid``,
                                                                ``m_rec_tuser``
South     M5            x = 328.9 to 468.1 um                   130 pins in five groups (below)
North     none
========  ============  ======================================  ===========================================================

On the side edges the pins are spread evenly over the strip's height and
alternate between M4 and M6, so neighbours on one layer are about 0.26 um
apart. On the south edge the pins stand 0.96 um apart with 4.8 um between
groups, and the groups run from west to east as follows:

==========  ===================================================================
Group       Pins
==========  ===================================================================
Chain out   ``scan_out[0]`` to ``scan_out[15]``
Test        ``test_mode``, ``scan_en``, ``shift_clk0``, ``shift_clk1``,
            ``shift_clk2``, ``clk``, ``rst_n``
APB         ``pclk``, ``presetn``, ``psel``, ``penable``, ``pwrite``, ``paddr``,
            ``pwdata``, ``prdata``, ``pready``, ``pslverr``, ``irq``
JTAG        ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``
Chain in    ``scan_in[0]`` to ``scan_in[15]``
==========  ===================================================================

The partition's 641 pins are all on its south edge on M5, column pins west
of record pins, and the top reaches them in the channels. They matter to the
chip team only through the partition's own views.


Bumps and supply current
========================

The bumps stand on a 50 um pitch with VDD and VSS in a checkerboard
(``flow/bev_pool/bumps.tcl``): 15 columns centred on the die, the first at
x = 48.52 um, and 8 rows over the whole height, the first at y = 24.53 um,
120 bumps of 20 um, 60 a net. The south-west bump is VDD. The column count is
odd so that one column stands on the middle partitions' centre line. Each
pad lands on every M9 strap of its own net beneath it (2 um straps every
6 um).

The currents below are the run's power at the 0.7 V supply that the IR
analysis uses. The workload run streams all six cameras, and its power is
taken at TT. The peak case of the specification is 1.25 times the workload.
The macros count with the specification's planning figures, and their model
is typical only, so the currents are estimates.

===============  ==========  =======  ============  =========================
Case             Power (mW)  Per net  Per bump      Run
===============  ==========  =======  ============  =========================
Workload, func   544.5       778 mA   13.0 mA       bev_pool-release-1
1.25 x workload  680.6       972 mA   16.2 mA       derived from the above
Shift            274.3       392 mA   6.5 mA        release-1
===============  ==========  =======  ============  =========================

Each partition draws 88.1 mW in the workload (run partition-release-1.1-3)
and 44.2 mW in shift (run release-1.1-3).

``make handoff`` writes the current of every bump into the top's hand-off
folder (``bev_pool_bump_currents_func.txt`` and
``bev_pool_bump_currents_shift.txt``), and of every supply pin into the
partition's (``bev_partition_pin_currents_func.txt`` and
``bev_partition_pin_currents_shift.txt``), from the IR results of the sign-off
runs that ``make signoff`` leaves in ``build/signoff/``. The current of a bump
is the sum, over the feed points under its pad, of the current that enters the
grid there (VDD) or leaves it (VSS). The bumps of each net must add up to the
run's power at 0.7 V within 1%, and a feed point that meets no node of the
grid fails the table. A bump is named rRcC by its row R from the south and its
column C from the west, so r0c0 is the south-west VDD bump at (48.52, 24.53) um.

==============  ===  =========  ========  ========  ======================  =============
Case            Net  Mean (mA)  Max (mA)  Min (mA)  Worst bump (um)         Run
==============  ===  =========  ========  ========  ======================  =============
Workload, func  VDD  12.97      66.9      0.41      r6c12 (648.52, 324.53)  release-1.1-3
Workload, func  VSS  12.97      71.2      0.43      r2c7 (398.52, 124.53)   release-1.1-3
Shift           VDD  6.53       33.6      0.21      r6c12 (648.52, 324.53)  release-1.1-3
Shift           VSS  6.53       35.7      0.22      r2c7 (398.52, 124.53)   release-1.1-3
==============  ===  =========  ========  ========  ======================  =============

The spread is wide: the busiest bump carries about five times the mean and the
least about 3% of it. Each net's bumps
add up to 777.93 mA in func and 391.89 mA in shift. A partition's 30 pins of a
net carry 125.92 mA in func (4.20 mA on average, at most 5.25 mA at
``VSS_10``) and 63.14 mA in shift (at most 2.66 mA at ``VSS_11``).

The drop limit of 3% at the peak is 2.4% at the workload's power, shared as
1.6% for the top and 0.8% for a partition. The partition reads 0.43% (run
partition-release-1.1-3) and the top 1.26% VDD and 1.31% VSS (run
bev_pool_eco1-release-1.1-3), and 0.63% and 0.66% in shift (run
release-1.1-3).


Clocks
======

================================  ========  ===================  ================================
Pin                               Period    Waveform             Mode
================================  ========  ===================  ================================
``clk``                           740.7 ps  50% duty             func, the core clock
``pclk``                          10 ns     50% duty             func, asynchronous to ``clk``
``tck``                           20 ns     50% duty             both, asynchronous to both
``shift_clk0`` to ``shift_clk2``  5 ns      0.25 ns high pulses  shift, stagger groups 0, 1 and 2
================================  ========  ===================  ================================

Both levels count their port budgets from the mean clock arrival at their own
registers. For the SoC this means that the engine's registers are clocked
later than its ``clk`` pin by the insertion delay below, so the SoC's tree must
reach the pin early by that amount to line the engine's registers up with its
neighbours'. The top does the same for each partition's ``clk`` pin.

==================================  ========  ========  ========  =============
Mean arrival at the registers       SS (ps)   TT (ps)   FF (ps)   Run
==================================  ========  ========  ========  =============
``clk`` at the top                  503.3     385.9     320.2     release-1.1-3
``pclk`` at the top                 502.8     366.3     294.5     release-1.1-3
``tck`` at the top                  129.6     96.5      77.8      release-1.1-3
``shift_clk0`` at the top           509.6     388.3     320.8     release-1.1-3
``shift_clk0`` at ``u_part0/clk``   280.0     221.7     191.8     release-1.1-3
``shift_clk0`` at ``u_part3/clk``   266.1     223.0     200.7     release-1.1-3
``shift_clk1`` at ``u_part1/clk``   272.5     200.5     162.2     release-1.1-3
``shift_clk1`` at ``u_part4/clk``   253.8     197.5     167.1     release-1.1-3
``shift_clk2`` at ``u_part2/clk``   277.2     219.1     189.3     release-1.1-3
``shift_clk2`` at ``u_part5/clk``   275.4     225.8     200.0     release-1.1-3
``clk`` inside a partition          262.6     193.7     154.8     release-1.1-3
==================================  ========  ========  ========  =============

The hand-off's ``bev_pool_clock_latency.txt`` and
``bev_partition_clock_latency.txt`` hold these with the earliest and latest
arrival, and each partition's ``clk`` pin in func too. The top has no
registers of its own on ``shift_clk1`` and ``shift_clk2``, whose registers all
lie in the partitions, so those two clocks are given at the partitions'
``clk`` pins; a partition's registers stand the partition's own latency behind
its pin (the last row, from its final layout with the sign-off constraints;
its timing views give 240.0, 180.1 and 146.0 ps). The tables read the shift
clocks with ``scan_en`` left free, so that the clock gates pass both edges.

Every clock has 25 ps setup and 8 ps hold uncertainty and 5% OCV. The
sign-off command times setup and hold at SS, TT and FF, and the
specification's setup target is at SS.


Port budgets
============

The budgets are those of the constraints in ``constraints/``, in func mode
unless stated. Every input is taken as driven by a BUFx4 and every output
sees 5 fF.

=====================================  ==========  ===================  ===================
Ports                                  Clock       Input delay (max)    Output delay (max)
=====================================  ==========  ===================  ===================
Column stream (``s_col_*``)            ``clk``     300 ps               300 ps
Record stream (``m_rec_*``)            ``clk``     400 ps               400 ps
APB (``p*``) and ``irq``               ``pclk``    5 ns                 5 ns
JTAG (``tms``, ``tdi``, ``tdo``)       ``tck``     8 ns                 8 ns
``scan_in``, ``scan_out`` in func      ``clk``     100 ps               100 ps
Every port in shift                    shift clk   2 ns                 2 ns
=====================================  ==========  ===================  ===================

Every minimum delay is 0. In shift, ``scan_in`` counts from ``shift_clk2`` and
every other port from ``shift_clk0``. The exceptions at the pins are:

* ``rst_n`` reaches only its synchronizer, bounded to 740.7 ps with no hold check.
* ``trst_n`` is bounded to 10 ns with no removal check, since the tester
  releases it with ``tck`` stopped.
* ``irq`` is a level from a ``clk`` register, bounded to 10 ns, and the SoC
  must synchronize it.
* ``presetn`` also reaches the bridge's core side, through a two-flop
  synchronizer on ``clk`` (from release 1.1), and that crossing is bounded to
  10 ns.

The committed constraints take their port reference from a procedure of the
sign-off command (``at_mean_arrival``), which no other site has. The hand-off
therefore carries an SDC of each mode for each corner that stands alone: each
port budget holds its reference as a number for that corner (the mean clock
arrival at a register near the mean), so the budgets read as plain delays
against the clock with propagated clocks, and some output delays are
negative. ``make handoff`` reads every one back in a fresh timer session and
requires each budgeted port's setup and hold slack to equal the committed
SDC's within 1 ps. Each file holds for its own corner only.


Resets
======

All three resets are active low and asserted asynchronously. ``clk`` must run
from power-on, and ``pclk`` while ``presetn`` is low, though at power-on
``pclk`` may start later than ``clk``. From release 1.1 the resets may be
released in either order, and each can be asserted alone with the effects
that the specification lists. Release 1.0 needs ``presetn`` released first.

===========  ==========  ============================  ============================================
Reset        Domain      Minimum low time              Note
===========  ==========  ============================  ============================================
``rst_n``    core        16 ``clk`` cycles (11.85 ns)  assumes ``pclk`` at 100 MHz
``presetn``  APB side    4 ``pclk`` cycles (40 ns)
``trst_n``   TAP         2 ``tck`` cycles (40 ns)      ``tck`` running while low, stopped at release
===========  ==========  ============================  ============================================

With a slower ``pclk``, ``rst_n`` must stay low for one ``pclk`` period plus two
``clk`` cycles. The stream handshakes (``s_col_tready``, ``m_rec_tvalid``) fall
no later than the fifth ``clk`` edge at which ``rst_n`` is low. An APB access
first sampled with PENABLE high up to 52.6 ns after ``rst_n`` rises can still
end with PSLVERR, at the specification's clocks and the shortest ``rst_n``
(53.3 ns for the speed grade), and the window for other clocks is given in the
interface. After a core reset every partition is disabled, so software
loads the angle tables and then enables the partitions. The full rules are in
*BEV pooling engine specification*, Resets.


Test mode
=========

In shift, ``test_mode`` is held at 1 and ``scan_en`` at 1, and each stagger
group takes its own shift clock. ``test_mode`` also blocks the macros' chip
enables, so shift never writes a macro. The tester drives the three shift
clocks at 200 MHz as pulses 0.25 ns high:

=====  =============================  ========  ========
Group  Members                        Rising    Falling
=====  =============================  ========  ========
0      top, ``u_part0``, ``u_part3``  0         0.25 ns
1      ``u_part1``, ``u_part4``       1.667 ns  1.917 ns
2      ``u_part2``, ``u_part5``       3.333 ns  3.583 ns
=====  =============================  ========  ========

Every edge of one group must stay at least 1.2 ns from every edge of another
at every corner, to limit the tester's peak current.

There are 16 chains. Chain j (0 to 7) runs from ``scan_in[j]`` through
``u_part2``, ``u_part1``, ``u_part0`` and top segment j to ``scan_out[j]``, and
chain 8 + j runs through ``u_part5``, ``u_part4``, ``u_part3`` and top segment
8 + j. Data therefore always moves from a later group to an earlier one, and
the offset adds to hold. Each partition chain holds 1,097 or 1,098 flops and
each engine chain 4,424 to 4,428 flops (run release-1). A chain of odd
length comes out inverted, because the scan flop has only an inverted output.
The order, length and polarity of every chain are in the scan chain files
(below). The TAP, the reset synchronizers and the bridge's synchronizer of
``presetn`` on ``clk`` are off the chains.

Only shift is timed. Capture pulses reach the groups at the same offsets, so
a pattern set must treat each group as a separate capture clock. No pattern
set or capture timing is delivered with the engine.

Scan chain files
----------------

``make handoff`` puts one scan chain file into each level's hand-off folder,
``bev_partition_scan_chains.txt`` and ``bev_pool_scan_chains.txt``. Make traces
every chain in the level's final database, from ``scan_out`` back to
``scan_in``, and writes the file from that trace. The scan shift simulation
reads its lengths and polarities from the same files, and a trace of the final
netlist must agree with them flop by flop, so a file that does not match the
netlist fails that check.

Each line is one record with its fields separated by spaces, and ``#`` starts
a comment. Every chain has a chain record, followed by its flops and
partition chains in order from ``scan_in`` to ``scan_out``.

======  ====================================================  ==================================
Record  Fields                                                Stands for
======  ====================================================  ==================================
chain   CHAIN SCAN_IN SCAN_OUT LENGTH OUT_POLARITY CLOCKS     one chain and its length in flops
flop    CHAIN POSITION INSTANCE POLARITY CLOCK GROUP          one scan flop of this level
block   CHAIN POSITION INSTANCE BLOCK_CHAIN LENGTH POLARITY   one partition chain of LENGTH flops
        CLOCK GROUP
======  ====================================================  ==================================

POSITION counts the flops between ``scan_in`` and the record, so a bit that
enters at ``scan_in`` reaches the flop at position p after p + 1 shift cycles
and leaves at ``scan_out`` after LENGTH. POLARITY is ``true`` where the flop
holds that bit and ``inverted`` where it holds the complement. The scan flop
(SDFH) has only an inverted output, so the polarity alternates along a chain,
and OUT_POLARITY gives that of ``scan_out``. CLOCK is the port of the level
whose shift pulse clocks the flop, and GROUP its stagger group. The
partition's file gives ``clk`` and ``-`` here, since each instance takes the
group of its column. Instance names are those of the final netlist without
Verilog's escape (``\name`` followed by a space).

At the top, each partition chain is one block record that refers to the
partition's file. Its POLARITY is that of the data at the instance's
``scan_in`` pin. A flop inside the partition holds the polarity that the
partition's file gives it where the block record says ``true``, and the
opposite where it says ``inverted``. Chain 0 of the engine, for example, begins
as follows in release 1.1's final databases (as in 1.0's)::

  chain 0 scan_in[0] scan_out[0] 4424 true shift_clk2,shift_clk1,shift_clk0
  block 0 0 u_part2 0 1097 true shift_clk2 2
  block 0 1097 u_part1 0 1097 inverted shift_clk1 1
  block 0 2194 u_part0 0 1097 true shift_clk0 0
  flop 0 3291 u_rec_merge.gen_fifo[0].gen_entry[4].entry[51]$_DFF_P_ inverted shift_clk0 0

Partition chain 0 holds 1,097 flops and its output is inverted, so ``u_part1``
takes the data inverted and ``u_part0`` true again. The flop at position 3291
is the first of top segment 0.



Memory BIST
===========

BIST runs March C- on the 13 macros of every partition, in func mode
(``test_mode`` and ``scan_en`` low). It can be started from APB or from the
TAP, and a start is refused unless BIST is idle and every partition reads
``ENABLE`` = 0 and ``DRAINED`` = 1.

=====  ======================================================================
Port   Sequence
=====  ======================================================================
APB    Write 1 to ``MBIST_CTRL.START`` (0x3018). A refused start ends with
       PSLVERR. Poll ``MBIST_STATUS`` (0x301C) until RUNNING falls, then read
       DONE, FAIL and the six partition FAIL bits [13:8].
TAP    Load instruction 0x8 (MBIST) and shift the 16-bit data register with
       bit 0 (START) at 1, after a 0 if START was already high. Capture
       gives RUNNING, DONE, FAIL, REFUSED and the partition FAIL bits
       [10:5], up to four ``tck`` cycles behind the core (five where a
       synchronizer takes the change an edge late). Each capture shows the
       status as it stood at one time, so DONE and FAIL can be taken from
       the same capture.
=====  ======================================================================

A run takes at least 1,920 ``clk`` cycles, and the bench saw DONE 2,078 cycles
after the start (run final-sims-2). BIST leaves every macro holding zeros, so
software reloads the angle tables afterwards. BIST passes in simulation on the
final netlists of both levels (run release-1), and a macro model with a
stuck bit fails it on the routed netlists (run release-1).


Hand-off views
==============

``make handoff`` gathers the views of each level under
``build/handoff/<level>/``, with ``<level>`` either ``bev_partition`` or
``bev_pool``.

=========  ==========================================  ==================================================
View       Corner or mode                              Note
=========  ==========================================  ==================================================
GDS        none                                        The top's includes the six partitions
LEF        none                                        Outline, pins and blockages
Liberty    SS (0.63 V, 100 C), TT (0.7 V, 25 C),       Macro timing is typical only, so slack on paths
           FF (0.77 V, 0 C)                            through a macro is an estimate at SS and FF
Netlist    none                                        Final routed netlist, with the scan chains
SPEF       SS, TT, FF                                  The run reads the same wire capacitance (276.2 pF)
                                                       at all three corners (bev_pool-release-1)
SDC        func and shift, each at SS, TT and FF       Stand-alone, read back to the committed SDC's
                                                       port slacks within 1 ps (see Port budgets)
Chains     none                                        Scan chain file (see Test mode)
Latency    SS, TT, FF                                  Mean, earliest and latest arrival of every clock
                                                       at the registers and at each partition's clk pin
Currents   func, shift                                 Current of each bump (top) or supply strap
                                                       (partition) from the sign-off IR runs
=========  ==========================================  ==================================================

``make reports`` writes short excerpts of the last sign-off into
``build/reports/``: shift-mode hold by group crossing, static IR drop with a
drop map of the top, the shift edge offsets and the BIST runs.


Known limits
============

Both levels pass sign-off under the release bars (runs
partition-release-1.1-3 and bev_pool_eco1-release-1.1-3): the top's setup
at SS keeps +13.3 ps and its hold +8.5 ps in func and +9.0 ps in shift. The
project's own checks pass on the same layout in the same run
(release-1.1-3): flat timing of the whole engine in func and shift at SS and
FF, and the shift edge offsets at SS, TT and FF. Three of their figures
matter to the chip team:

=================================  ==========================================  =============
Item                               Figure                                      Run
=================================  ==========================================  =============
Flat func setup at SS              +5.4 ps, ``m_rec_tready`` to the record     release-1.1-3
                                   port's registers
Flat shift hold at FF              +2.2 ps, ``u_rec_merge.port_beat[243]`` to  release-1.1-3
                                   ``m_rec_tdata[225]``
Shift arrival spread, SS           171.8 ps against the plan's 0.2 ns          release-1.1-3
=================================  ==========================================  =============

Port budgets count from the register nearest the mean clock arrival. Flat,
that register may be a partition's, which shares only the root of the tree
with the port stage, and the pick falls among candidates within 1e-5 ps of
the mean, so the record port's flat figures move by several picoseconds
between layouts that differ in a few nets (``runs/bev_pool-eco1-2.rst``).
The chip's own flat timing should check the record port's budgets. The
shift pulses keep at least 1,245.2 ps between groups at SS. The static drop
meets the top's share with 0.29 points to spare.

In release 1.0 the four-state reset check left ``pready`` and ``pslverr``
unknown on the netlists when ``rst_n`` was released before ``presetn``, a
race that could start one spurious core access at power-on. Release 1.1's
bridge closes it, the resets may be released in either order (section
Resets), and the check passes in both orders on 1.1's netlists (run
release-1.1-3). The macros have a typical timing model and planning power
figures, so every figure through a macro is an estimate.
