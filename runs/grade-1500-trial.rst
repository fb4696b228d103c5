Speed grade at 1.5 GHz, trial synthesis and placement
=====================================================

Each trial synthesizes the partition at 666.7 ps, places it with the flow's
placement repair and reports setup at SS with ideal clocks (``make
1500-place-partition``). The goal is within about 5% of the period, 33 ps,
before the tree. A trial that went further ran the tree, routing and the final
stage, and sign-off's slack check on the routed partition.

Release 1.2's RTL at 666.7 ps
-----------------------------

partition_1500-trial-0 kept release 1.2's partition outline (584 rows), and
partition_1500-trial-1 sized it by 1.x's rule of 66% utilization, which gave
590 rows. Both placements missed in the same places: the rounding into
``rw_data``, the accumulate loop, the BIST write data at the ray buffer's
macros and one BIST compare. Each routed all the same. Repair after the tree
closed every path in the router's timing, and sign-off's slack read
+7.0/+2.4 ps on trial-0 and -1.1/+4.3 ps on trial-1, whose one failing
path was the rounding (``accumulator[8]`` to ``rw_data[495]``). Trial-1
cost 8,169.6 um2 of standard cells routed against 7,474.0 placed. Routed with
its own parasitics, trial-1's families read: rounding -7.6 ps, ``run_word``
+8.3 ps, multiply +10.1 ps, accumulate +13.8 ps.

The top placed on trial-0's views (bev_pool_1500-trial-1) missed by 414.4 ps
from ``m_rec_tready`` to the merge's ``port_beat``, through a chain of buffers
along the strip, and by 358.8 ps from a merge FIFO's read pointer through its
read mux to the stage registers, whose long wires took about 100 ps each.
Placed on trial-1's views (bev_pool_1500-trial-2), the record port closed by
chance and the FIFO read missed by 202.3 ps, -223.1 ps after the tree.

The speed grade's RTL
---------------------

partition_1500-trial-2 took the split accumulator with its clear loading 128,
the carry resolve into the write data, ``merge_sum`` and the BIST wrappers'
local select. Placement missed by 84.4 ps, now at the halves of the
accumulator::

     3   12.2  137.2   99.1   99.1 ^ u_mac_array.clear_copy[38]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
     2    9.6  110.8   62.0  161.2 v rebuffer8918/Y (INVx1_ASAP7_75t_SL)
     1    1.8   19.9   57.6  218.7 v _069482_/Y (OR2x2_ASAP7_75t_L)
     ... eleven full adders ...
                23.4    0.0  696.2 ^ u_mac_array.gen_group[4].gen_lane[6].acc_high[11]$_DFF_P_/D

Two causes stood out. The clear's one copy a lane drove all 25 feedback gates
through a tree of about 200 ps that sat in series with the carry chain. And
synthesis had built the halves as ripples of ``FAx1`` from LVT cells, since its
layout estimate, which applies none of the SDC's derates (its
``report_estimate`` shows ``derate 0``), had them met.

Each lane now has two copies of the clear, one for each half, and the speed
grade's synthesis gives the estimate the 5% late derate of the SDC
(``GRADE_SYNTH_FIGURES`` in ``grade_1500.mk``). The placed BIST write bit then
made the worst path (-53.0 ps at ``wd_in`` of ``u_ray4``), through one
buffer tree from ``u_part_mbist.bist_wbit`` to the write-data muxes of all 13
macros. Each wrapper now registers its BIST inputs beside its macro, and the
engine samples the fail bits one cycle later.

=============================  =======  =======  =======  =======  =======
Figure (ps, placed, ideal)     trial-1  trial-2  trial-5  trial-6  trial-7
=============================  =======  =======  =======  =======  =======
Setup WNS                      -89.1    -84.4    -53.0    -29.6    -39.4
Setup TNS                      -967.6   -451.0   -300.3   -101.0   -81.9
Rounding into the write data   -89.1    met      met      met      met
Accumulate (worst half)        -74.2    -84.4    -4.4     -29.6    -39.4
Multiply                       +2.2     -49.9    -4.9     -3.5     +5.1
``run_word`` or ``merge_sum``  +9.2     -22.2    -34.9    -3.1     -27.0
BIST write data at the macros  -56.2    +12.0    -53.0    -8.9     met
Outline rows                   590      599      602      602      604
Cell area placed (um2)         7,474.0  7,816.7  7,865.6  7,932.2  8,037.1
SLVT share of cells            19.5%    11.6%    12.0%    11.5%    11.8%
=============================  =======  =======  =======  =======  =======

Trial-5 has the two clear copies without the derate, trial-6 adds the derate,
and trial-7 adds the BIST registers. Trials 3 and 4 had synthesized trial-2's
RTL with estimate derates of 0.1 and 0.05: the accumulate paths came to -31.1
and -105.3 ps, the BIST write data to -71.2 ps and met, and trial-4's macro
address pins missed by 102 ps; the clear's tree stood in front of the adder in
both. Figures move by 10 to 30 ps from one placement to the next, so no single
column decides a change.

Trial-7 is 39.4 ps short on two ends of the accumulate's high half, whose
carry enters a 12-bit ripple that synthesis builds from ``FAx1``. We let the
tree's repair take it and routed trial-7 to its views: the router's final
timing read +10.6/+1.8 ps with no violation left by detailed routing, and
sign-off's slack check read +15.3 ps setup (the multiply, ``feature[0]`` to
``product[13]``) and +5.9 ps hold (a column input at FF), with every
electrical item met. The partition's power at TT is 94.2 mW on the workload
and 46.2 mW on the shift run, with static drop of 0.48% VDD and 0.44% VSS in
func against 0.8% (sign-off's power and IR checks on trial-7). Standard cells
take 8,913.4 um2 routed, 69.1% utilization, on a die of 252.288 x 167.400 um
(42,233 um2 against 42,700).

The top
-------

With the speed grade's top RTL (the record port slice, landing flops and a
head register in each merge FIFO, the stages' picks made ahead, the register
file's answer stage) on trial-7's views, bev_pool_1500-trial-3 missed only at
``m_rec_tvalid``, by 128.4 ps. ``port_enable`` stands at the west end beside
the column port, and the gate that combined it with the slice's state was
placed half way along the strip, so the slice's own path crossed it twice::

     2   16.8   49.0   54.8   54.8 v u_rec_merge.port_skid_valid$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)
     1    9.3   28.3   63.8  118.5 v remap98145/Y (AND2x4_ASAP7_75t_SL)
     ... 13 buffers along the strip ...
                11.8    0.0  745.3 ^ u_rec_merge.m_rec_tvalid$_DFF_P_/D (SDFHx1_ASAP7_75t_SL)

The record port now takes its own copy, ``record_enable``, which the strip
places beside the slice (bev_pool_1500-trial-4): placed with ideal clocks the
top misses by 22.7 ps at one merge stage's ``source_select``, and by 37.8 ps
on global routes.

bev_pool_1500-trial-4 then went through the tree, routing and the routed ECO
(``make 1500-eco-pool``), 4 and 22 minutes. The tree left -123.2 ps with the
partitions' pins 30 to 57 ps late against the top's registers, which the
ECO's clock step brought to within 4.5 to 14.2 ps. Timing of the routed top
on its extraction, before and after the ECO's three rounds:

===========================  ==========  ==========
Check (worst, ends below 0)  before ECO  after ECO
===========================  ==========  ==========
func setup SS                -37.4, 281  -37.8, 282
func hold FF                 -12.2, 209  -6.9, 17
shift hold SS                -67.9, 47   +7.7, 0
shift hold FF                -46.6, 276  -6.3, 17
===========================  ==========  ==========

The setup misses are all at the record port: ``m_rec_tready`` into the
slice's 274 beat flops (-30.3 ps in the router's timing of the ECO's
database), ``m_rec_tvalid`` (-21.7), ``port_skid_valid`` (-21.3) and
``port_valid`` (-16.5). The pin reaches about 280 multiplexer selects through
an inverter tree and keeps 127 ps after its 400 ps outside and the clock's
uncertainty, against about 100 ps estimated. The slice's flops are
clocked 77.7 ps ahead of the register from which the port budgets count
(``port_beat[262]`` at 434.2 ps against 511.9 ps at SS), which the input
side pays, and the outputs carry two hold buffers (62 ps) that the early
launch called for, which leaves ``m_rec_tdata`` +2.1 ps. That is the case the
specification's Record port section plans for: the slice's flops take a
branch of the tree balanced to the top's mean register arrival, and the
output hold buffers go with the early clock. The
ECO's setup repair, tuned at 740.7 ps, added 1,018 cells without moving the
worst end.

The top's die is 797.040 x 409.860 um (326,670 um2 against 330,000). Its IR
estimate at the floorplan, with each partition drawing 94.2 mW at its feed
points and no top cells, reads 1.31% VDD and 1.36% VSS against the 1.6%
share (``make 1500-ir-estimate-pool``, 8 min 40 s), under the 1.5% at which
the grid would be strengthened now.

Not run on the trials: the top's final stage, GDS and a whole sign-off of
either level, sign-off's slack on the routed top, flat timing, edge offsets,
the netlist simulations and the top's power and IR checks.
