Engine top, static IR drop with the partitions' power (bev_pool-ir-est-0 to -10)
================================================================================

The top's whole sign-off bev_pool-signoff-full-3 was the first run to count
the six partitions' 88.2 mW each through the top's grid, and it failed::

  fail drop/VDD: 7.59 % (at most 1.6), 53.1 mV at u_part3
  fail drop/VSS: 6.21 % (at most 1.6), 43.5 mV at u_part5

Where the current goes in
-------------------------

The ir check's current table shows how it loads a hardened block. Each
partition's power enters its M6 supply pins at the partition's centre line
(x = 136.08, 398.30 and 660.53 um), one node on each of the 31 VDD straps, and
leaves along the strap to the nearest M7 crossings. The M6 segments next to
those nodes carry 1.7 to 6.6 mA (VDD.current.csv), while segments a few
microns away carry tens of microamperes. With the M7 pairs every 10 um the
nearest VDD strap stood 3.6 um from the centre line of the outer columns
and 1.4 um from the middle one.

The voltage table tells the rest. The top's own cells read 10 to 15 mV even
in the die corners, far from any partition, so the mesh itself was too weak,
and cells in the channels next to the centre lines read 30 to 37 mV, so the
partitions' current crowded there. We followed the largest current from the
worst partition node back to a feed point and added up I x R on each wire
segment (the table has no cut counts, so vias are not split out):

=========  ===========  ================================================
Layer      Drop (mV)    Why
=========  ===========  ================================================
M6 pins    10.5         3.6 um of 0.288 um strap from the centre line
M7         1.9          0.544 um straps every 10 um
M8         28.0         1.6 um straps every 10 um, 16% of the layer a net
M9         12.8         the same, with one feed point per strap under a pad
Total      53.2         53.1 reported
=========  ===========  ================================================

By hand: the engine draws 0.54 W at 0.7 V, 0.77 A over 0.318 mm2, or
1.7 W/mm2. A mesh of 1.6 um straps every 10 um has 0.401 x 10 / 1.6 = 2.5
ohm a square per net on each of M8 and M9. The old array stopped 49.5 um
short of the south and north edges (seven rows of 50 um in 399 um) and fed
each pad at one point per strap, so most of each bump's 14.5 mA converged
on a 1.6 um square, which alone costs tens of millivolts in such a sheet.

An estimate at the floorplan
----------------------------

Each idea was judged by ``make -f flow.mk ir-estimate-pool``: the floorplan's
grid, each partition at 88.2 mW, the top's cells left out (they draw 11 mW
of 540), and the sign-off configuration's feed points. On the old grid it
read 7.51% VDD and 6.19% VSS against sign-off's 7.59% and 6.21%, so it
tracks sign-off closely. It uses the open tools' solver: the router's own
spreads a block's current over all of its pins and read 1.98% on the same
grid. One change at a time, on the floorplan of bev_pool-final-5:

==================  ==================================================  =======  =======
Run                 Change                                              VDD %    VSS %
==================  ==================================================  =======  =======
bev_pool-ir-est-0   none (old grid, 7 x 15 bumps, one point a strap)    7.51     6.19
bev_pool-ir-est-1   8 x 16 bumps, points every 2 um along each strap    4.27     4.55
bev_pool-ir-est-2   and M8, M9 straps 2 um every 6 um (33% a net)       1.99     1.98
bev_pool-ir-est-3   and 8 x 15 bumps, a column on the middle centre     1.63     1.72
bev_pool-ir-est-4   and M7 pairs doubled, across each centre line       1.46     1.58
bev_pool-ir-est-5   M7 single, VDD on each centre line                  1.56     n/a
bev_pool-ir-est-6   M7 doubled, VDD on each centre line                 1.47     1.58
bev_pool-ir-est-7   and two more pairs at each centre line              1.48     n/a
bev_pool-ir-est-8   est-6 with 20 um pads                               1.26     1.32
bev_pool-ir-est-9   est-5 with 20 um pads                               1.27     n/a
bev_pool-ir-est-10  est-8 with M7 doubled only over the partitions      1.26     1.31
==================  ==================================================  =======  =======

The bump rows now cover the whole height, with the outer rows 24.5 um from
the edges, and every pad feeds each strap of its net under it over the pad's
whole height, which is what a pad on the top metal does. With 16 columns the
middle partitions' centre line fell 25 um from the nearest column. An odd
count (15) centred on the die puts a column on that line and 12 um from the
outer two, which is the best any 50 um array can do for three lines 262.2 um
apart. M8 and M9 carry nothing else, so their straps are as wide as the kit
allows (2 um, its maximum width) at the 1 um that wide metal needs between
them.

After est-3 what is left is the centre lines. Aligning M7 to them helps the
VSS or the VDD node by 2 mV at most, and a denser group of M7 at each line
(est-7) changes nothing: M8 carries the current sideways to the bump columns,
and at 33% a net it is at the kit's limit. Pads of 20 um (0.4 of the pitch,
as in "Design Space Exploration of Power Delivery For Advanced Packaging
Technologies", Section II, Table I) reach a third strap of their net, and took
0.2 points off. On est-8 the same trace reads 5.8 to 7.7 mV in M8, 1 mV in M7
and about 1 mV in the M6 pins. By hand, a centre line takes 2 x 126 mA over
335 um, 0.75 mA/um, half of which crosses 12 um of M8 at 1.2 ohm a square:
0.375 x 1.2 x 12 = 5.4 mV, as the trace says.

Doubling M7 everywhere (est-8) cost the placement: setup read -350 ps on the
placement estimate against -206 before, and -132 ps after routing
(bev_pool-grid-1), on record-merge paths in the strip. In est-10 the doubled
M7 stands only over the partitions, where 15% of M7 is signal, and the strip
and channels keep one pair every 10 um as before.

Sign-off
--------

The integrated layout's whole sign-off (bev_pool-signoff-full-4, grid of
est-10, partitions at their run's 88.1 mW) read the drop as the estimate
did::

  pass drop/VDD: 1.2576 % (at most 1.6), 8.8 mV at u_part3 (136.08, 308.157)
  pass drop/VSS: 1.3117 % (at most 1.6), 9.18 mV at u_part5 (660.528, 307.773)

With the partitions' 0.8% share that is 2.1% of the 2.4% at the workload's
power. The grid, DRC and LVS checks passed on the new mesh and vias, and
the router left no violation. The four IR rows leave ``signoff/pending``.

==========================  ==============  ==============
Figure                      before          after
==========================  ==============  ==============
Bumps (VDD + VSS)           105, 16 um      120, 20 um
M8, M9 per net              16%             33%
M7 over the partitions      11%             43%
Drop VDD (sign-off)         7.59%           1.26%
Drop VSS (sign-off)         6.21%           1.31%
Run                         full-3          full-4
==========================  ==============  ==============
