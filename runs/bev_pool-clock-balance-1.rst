Engine top, the clock's balance on the routed wires (bev_pool-clock-balance-1)
==============================================================================

The signed-off top (bev_pool-final-23, bev_pool-signoff-full-8) left two of
the project's own checks open: flat timing missed on port paths (func setup
-26.1 ps at SS, func hold -11.0 ps at FF, run flat-timing-6), and the shift
clock's arrival spread at SS was 217.3 ps against the plan's 0.2 ns (run
edge-offsets-6). This record finds one cause for both, and the routed ECO
stage's fixes.

Cause
-----

The tree step strikes the balance between the top's registers and the
partitions' registers on global routes: each partition's clock pin leads
the top's registers by the partition's insertion delay from its views
(240.0 ps at SS). Timed flat on the signed-off layout with sign-off's
extraction (SS, func, the mean of early and late arrival at each register):

==========================  ==============  ==============  ================
Registers                   Clock pin (ps)  Registers (ps)  From the top's
==========================  ==============  ==============  ================
Top's own                   --              488.5           --
u_part0 to u_part2          299.2 to 299.7  550.0           +61.5
u_part3 to u_part5          276.8 to 284.3  527.7 to 534.9  +39.2 to +46.4
==========================  ==============  ==============  ================

- The top's registers came in 47 ps earlier than the global routes had them
  (535.8 ps in the tree step's report, 488.5 ps extracted).
- The partitions' registers stood 250.6 ps behind their pins, 10.6 ps more
  than the views' 240.0 ps. On the partition alone the same figure is 240.0
  ps with an ideal edge at the pin and 249.8 ps with the 35 ps slew that the
  spines bring there.

So the partitions' registers were 39 to 62 ps late against the top's. Two
checks follow from that:

- The SDC counts the port budgets from the register nearest the mean clock
  arrival. In the top's own timing that mean is of the top's registers; flat
  it takes in the 52,668 partition registers as well, and stood 40.6 ps
  later (reference pins at 531.0 and 571.6 ps late). Inputs lost that much
  flat (m_rec_tready, -26.1 ps) and outputs' hold at FF gained the same
  amount against them (m_rec_tdata[40], -11.0 ps).
- The spread of the shift clock is the latest falling edge of any partition
  register over the earliest rising edge of the top's: 654.7 ps (u_part0) over
  437.4 ps (the record port stage), 217.3 ps. The partition's own registers
  reach 105 ps beyond their mean on the falling edge, and the top's 51 ps
  before theirs on the rising one, so every picosecond that the partitions
  stand behind the top adds to the spread.

What changed
------------

Three changes, all in the routed ECO stage (``flow.mk`` says which settings
each takes):

1. ``eco_clock.tcl``, a first step: it extracts the routed top as sign-off
   does and takes delay pairs out in front of each partition pin, puts pairs
   in at the root of the top's tree, and moves pclk's pairs to follow, until
   each partition's registers stand 8 ps behind the top's, each to within
   half a pair. A partition's registers are its pin's arrival plus the views'
   insertion delay plus 10 ps for the pin's slew.
2. ``eco_strip.tcl`` also moves the port stage's channel cells to their pins.
   Six record outputs' port buffers stood 190 um up the east channel beside
   u_part5, with a wire down to the pin again (m_rec_tdata[225]: 180 ps in
   its last three cells, -14.6 ps flat in bev_pool-final-24).
3. ``eco_shift_hold.tcl``: for its repair only, the clk streams' outputs keep
   30 ps more than the SDC's budgets, since flat timing's reference register
   (a partition register near the mean) shares only the root of the tree with
   the port stage and gets back less of the derates on the shared part than
   the top's own reference does (about 31 ps on m_rec_tdata[225]). Useful
   skew now leaves out every register on a port path, not only those wired
   straight to a port: with the first port margin, bev_pool-final-25 had
   skewed 55 of the record port's registers.

Layouts
-------

Each on the routed database of bev_pool-final-23's flow (placement, tree and
route unchanged), ECO and final stages only. Setup and hold from the top's
final timing on OpenROAD's extraction; flat timing and edge offsets from
``make flat-timing`` and ``make edge-offsets`` on the same build (runs
flat-timing-7 to -11 and edge-offsets-7 to -11, one a layout from -24 on).

=================  ==================================  ========  =======  ============  ===========  =========
Layout             ECO                                 Setup SS  Hold FF  Flat func SS  Flat FF      Spread SS
                                                       (ps)      (ps)     setup (ps)    hold (ps)    (ps)
=================  ==================================  ========  =======  ============  ===========  =========
bev_pool-final-23  as signed off                       +15.7     +11.0    -26.1         -11.0        217.3
bev_pool-final-24  clock balance                       +7.9      +9.2     -14.6         +6.0         172.3
bev_pool-final-25  as -24, output margin 35 ps         -4.7      +6.7     not run       not run      not run
bev_pool-final-26  port stage moved, skew fix          -0.9      +13.4    not run       not run      not run
bev_pool-final-27  port stage's buffers moved too      +7.9      +9.6     +0.5          +0.4         171.8
bev_pool-final-28  M5 rule on channel crossings        +7.9      +9.6     +1.3          -3.9         171.7
bev_pool-final-29  output hold margin 15 ps            +7.9      +9.6     -0.034        +6.0         171.7
bev_pool-final-30  repair may spend more area          +10.9     +12.0    +1.5          +6.0         171.4
=================  ==================================  ========  =======  ============  ===========  =========

In bev_pool-final-24 the balance step read the top's registers at 488.2 ps
and the partitions' at +49.0 to +65.4 ps from them. It put one pair (15.0 ps)
at the root of the top's tree, took one or two pairs from each partition pin
and one from pclk's chain, and left the partitions +1.8 to +13.7 ps behind
the top's registers. The shift spread at SS fell to 172.3 ps, with the
smallest offset 1,244.7 ps, and every flat case passed but func setup at SS,
where three record outputs missed by up to 14.6 ps against a partition
register's reference.

In bev_pool-final-25 the repair could not take m_rec_tdata[225] past its
channel detour and stopped there, and useful skew took 55 port registers. In
bev_pool-final-26 the strip step found six port groups, but the router does
not remove a port's own buffer, so m_rec_tdata[225] kept its detour and the
repair, stuck on it, left the m_rec_tready inputs at -0.9 ps. In
bev_pool-final-27 a port group keeps its buffers and every cell of it moves
beside its pin.

bev_pool-final-27 passed flat timing, but sign-off's electrical check (run
bev_pool-slack-27) found one load at 423 ps against the cells' 320 ps: a
crossing already on the wide rule had been routed down the vertical channel
beside u_part1 on 142 um of M5, which the rule does not widen. A crossing
that still misses now takes the rule on M5 as well (bev_pool-final-28, slack,
electrical and clocks passing in bev_pool-slack-28). There flat timing read
-3.9 ps hold at FF on m_rec_tdata[225], now that its port stage stands beside
its pin, against a reference register in u_part2, so the outputs keep 15 ps
more hold in the repair (bev_pool-final-29).

Flat timing then printed func setup at SS as -0.0 ps and passed: the check
read its worst slack to 0.1 ps, and the slack was -0.034 ps on the chain
input scan_in[10] into u_part5, whose top-level buffers were all x2 over
450 um. The check now reads to 0.001 ps, and fails on that layout. The
repair had stopped on its weighing of area against slack, so the ECO lets it
spend more area (bev_pool-final-30): it resized 48 cells in its first round,
and flat timing passes at every case.

Checks on bev_pool-final-30
---------------------------

================================  ============  ============  ============
Check                             SS            TT            FF
================================  ============  ============  ============
Flat func setup, worst (ps)       +1.5          not run       +122.2
Flat func hold, worst (ps)        +12.2         not run       +6.0
Flat shift setup, worst (ps)      +598.7        not run       +671.1
Flat shift hold, worst (ps)       +12.2         not run       +6.0
Smallest edge offset (ps)         1,245.6       1,276.2       1,285.2
Arrival spread, derated (ps)      171.4         148.6         137.8
================================  ============  ============  ============

Flat timing runs at SS and FF, as the check defines it; the edge offsets at
all three corners. The worst flat setup at SS is m_rec_tready into the record
port's registers (+1.5 ps) and the chain input scan_in[10] into u_part5
(+2.8 ps). Sign-off's slack, electrical and placement checks on this layout
pass (run bev_pool-slack-30: setup +9.4 ps, hold +13.0 ps).

The whole sign-off of this layout is run bev_pool-signoff-full-9.
It gives SIGNOFF PASS with 30 checks in func and shift: setup +9.4 ps at SS,
hold +13.0 ps (at FF), static IR drop 1.31% in func, and DRC, LVS, clocks and
electrical passing. Its shift IR run, bev_pool-shift-ir-4, reads 0.63% on VDD
and 0.66% on VSS at 274.3 mW.
