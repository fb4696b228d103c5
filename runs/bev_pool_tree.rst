Engine top on the routed partition, scan segments, clock tree and strip (bev_pool-place-12 to -grt-7)
=====================================================================================================

From bev_pool-place-12 the top reads the routed partition's LEF and its
timing views at SS, TT and FF, whose arcs count the partition's clock tree
(mean register arrival 207.1, 155.6 and 127.1 ps). With an ideal clock the
timer takes the view's own clock tree figure (its min and max clock tree path
arcs, 245 to 290 ps at SS) off the partition's clk pin, so placement needs no
latency of ours any more. The first try set the 207.1 ps on top of that, and
the placer saw the partitions 476 ps early (-163.4 ps, hold -191.7 ps).

Scan segments are stitched after global placement: sixteen stripes of 1,086
or 1,087 flops, segment j from ``u_part0/scan_out[j]`` and 8 + j from
``u_part3/scan_out[j]``, and a scan enable tree of 165 leaf, 20 branch and one
root buffer. Placement misses by 151.3 ps at the east record port, where the
last buffers of ``m_rec_tdata`` stand 170 um up the east channel
(``load_slew117703`` at 793.3, 203.6 um, 111 ps of wire)::

  u_rec_merge.gen_stage[2].main[249]/QN       45.0
  load_slew117703/Y (BUFx6f)                 356.3
  m_rec_tdata[231] (out)                     467.0   slack -151.3

The same placement without stitching reads -152.1 ps, so the segments do not
cause it, but they do add congestion: 702 overflow tracks without them, 1,126
with stripes, and 7,178 when the flops were ordered by clock branch first
(bev_pool-place-13).

Clock tree
----------

In bev_pool-cts-1 the tree builder balanced the partitions' clk pins by the
view's clock tree figure and put the top's registers 553.7 ps down the tree
to meet them. In bev_pool-cts-2 the pins leave the net before the tree, and
the step after it drives each from its group's mux, with delay buffers until
it leads the top's registers by 207.1 ps at SS within 10 ps. The upper row's
pins came in at 355 to 358 ps through 170 um of unbuffered wire over the
lower row, so seven buffers at the root of the top's tree hold its registers
back to 617.4 ps. pclk's tree takes 21 buffers to reach clk's, for shift.

Hold repair after the tree then needed 10,021 buffers, nearly all on scan
hops between flops behind different clock gates or leaves. Ordering the flops
by clock branch before stitching (bev_pool-cts-3) cut that to 3,200, but at
the cost of the congestion above. Reordering each segment by clock leaf after
the tree (bev_pool-cts-4) cut the hops between leaves from 14,981 to 745 and
the hold buffers to 2,454, without moving a cell.

On global routes the top's tree reads 719.3 ps at SS against 618.9 ps on the
placement estimate, and the partition pins only about 40 ps later, so hold
from the partitions into the FIFOs missed by 87.9 ps (bev_pool-grt-3). The
global route step now routes once, prices the clock wires and sets the pin
delays again (pins 459.5 to 476.5 ps against 463.5), which moved the worst
hold into the top's own registers (``u_col_dist.discarding``, -107.2 ps
before repair). Hold repair on global routes still adds about 12,000 buffers,
and with them overflow stays in the thousands.

=========================  ========  ========  ========  ========  ========  ========
Figure                     cts-1     cts-2     grt-1     cts-3     cts-4     grt-4
=========================  ========  ========  ========  ========  ========  ========
Placement                  place-12  place-12  place-12  place-13  place-12  place-12
Partition pins             builder   muxes     muxes     muxes     muxes     routed
Scan order                 stripes   stripes   stripes   branch    leaf      leaf
Top registers (SS, ps)     553.7     617.4     719.3     634.8     617.4     707.9
Setup WNS (SS, ps)         -202.3    -164.3    -142.3    -225.5    -211.7    -178.4
Setup TNS (SS, ns)         -10.0     -12.7     -16.6     -19.4     -12.4     -39.5
Hold after repair (ps)     -393.9    -71.4     n/a       +5.3      +6.5      -100.6
Hold buffers added         10,080    10,021    13,696    3,200     2,454     12,209
Overflow left (tracks)     n/a       n/a       678       n/a       n/a       7,815
=========================  ========  ========  ========  ========  ========  ========

A 45 um strip
-------------

Every run above overflowed in the strip, and the clock routes with it. In
bev_pool-place-14 the strip is 45 um high (die 796.6 x 399.1 um), with the
merge lane two thirds of it as before. Placement overflow fell from 1,126 to
7 tracks and the first global route from 3,952 to 174. On global routes the
top's tree reads 621.0 ps against 586.2 ps on the estimate, the partition
pins needed one to three more buffers, and hold repair found 168 endpoints
and added 2,146 buffers instead of about 12,000. After repair 40 gcell edges
stand one track over the router's adjusted capacity, all with free tracks.

=========================  ========  ========  ========
Figure                     place-14  cts-5     grt-5
=========================  ========  ========  ========
Setup WNS (SS, ps)         -181.9    -177.4    -116.3
Setup TNS (SS, ns)         -6.2      -13.6     -8.1
Hold after repair (ps)     +0.6      +6.3      +5.9
Hold buffers added         0         2,405     2,146
Overflow (tracks)          7         n/a       174, then 40
Cells (um2, with taps)     9,590     9,826     10,623
=========================  ========  ========  ========

The setup misses on global routes are 382 endpoints: the merge stages' FIFO
read mux into ``main`` and ``skid`` (most of them), the partitions'
configuration answers into ``u_regs``'s response mux, and three bits of the
east record port, whose last repair buffers stand 190 um up the east channel
beside ``u_part5`` (``rebuffer125866`` at 793.8, 217.9 um).

The partition's views were written again during these runs (mean register
arrival 225.2, 168.7 and 136.9 ps). bev_pool-place-15 to -grt-6 repeat
bev_pool-place-14 to -grt-5 on them. The tree builder gave the top's
registers 537 to 568 ps this time, against 431 to 464 ps before, on a
netlist that differs only by the new slow view, so its result moves a lot
with small changes. Global routes then miss setup by 176.7 ps, at the
enable of merge stage 2's clock gate, which the deeper tree reaches some
200 ps before its registers.

=========================  ========  ========  ========
Figure                     place-15  cts-6     grt-6
=========================  ========  ========  ========
Setup WNS (SS, ps)         -174.4    -204.8    -176.7
Setup TNS (SS, ns)         -2.7      -12.1     -7.9
Hold after repair (ps)     +1.2      +6.5      +7.9
Hold buffers added         0         3,547     3,611
Overflow (tracks)          14        n/a       97, then 42
Top registers (SS, ps)     ideal     633.4     667.4
=========================  ========  ========  ========

The partition was written once more (mean register arrival 244.5, 185.1 and
151.3 ps), and bev_pool-place-16 to -grt-7 are the build as it stands. Hold
repair on global routes found one endpoint, and setup misses at a handful:
merge stage 2's clock gate enable by 100.9 ps, whose gate the tree reaches
about 200 ps before its registers, and a few bits of ``u_regs``'s response.

=========================  ========  ========  ========
Figure                     place-16  cts-7     grt-7
=========================  ========  ========  ========
Setup WNS (SS, ps)         -154.2    -210.3    -100.9
Setup TNS (SS, ns)         -8.0      -12.1     -0.25
Hold after repair (ps)     +0.6      +4.1      +5.8
Hold buffers added         0         2,614     1,563
Overflow (tracks)          5         n/a       95, then 65
Top registers (SS, ps)     ideal     662.9     696.6
Partition pins (SS, ps)    ideal     418 aim   441 to 464, aim 452
=========================  ========  ========  ========

Shift clock arrival over all registers of the three groups (partition
registers by their view, SDC derates, both edges; ``make -f flow.mk
offsets-pool``), against 200 ps:

==================  ========  ========  ========
Tree                SS        TT        FF
==================  ========  ========  ========
cts-2, estimate     244.7     141.3     124.1
cts-5, estimate     218.4     195.6     190.2
grt-5, routes       257.3     205.4     175.4
grt-6, routes       276.7     220.6     183.4
grt-7, routes       242.9     166.6     145.4
==================  ========  ========  ========

Group 0 spreads most (559.5 to 760.5 ps for its rising edges at SS on
grt-5), since its 620 ps tree carries 5% derates on each side.

The setup misses after the tree are the two RTL paths already written down
for the top: partition ``cfg_rvalid``/``cfg_rdata`` into ``u_regs``'s response
mux (-164.3 ps from ``u_part3``, 430 ps of view arc and 300 ps of wire and
mux), and the merge stages' FIFO read mux into ``main``.

Unchecked and open: no run reached detailed routing, since setup on global
routes still misses by 101 ps, so there is no router DRC count, fill, final
DEF, GDS or sign-off timing. The top's tree is 420 to 500 ps before any delay
of ours, and the shift spread at SS and TT is over the limit. The buffers of
the east record port that land in the east channel are not understood. The
cell areas of the tree and route rows are the layout's design area less the
six partitions.
