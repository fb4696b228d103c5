Engine top, clock spines to the partitions (bev_pool-clock-1)
============================================================

In bev_pool-final-5 the top's registers sat about 680 ps down the tree at SS
on global routes. Each partition's clk pin must lead the top's registers by
the partition's own insertion (240.0 ps at SS in its timing view), and the
upper row's pins were reached through 170 um of unbuffered M7 over the lower
row, at 394 to 425 ps. Pins and registers were then padded to the slowest
pin: 425 + 240 = 665 ps, with twelve delay pairs at the root. The 5% derates
on that depth cost a port path about 74 ps, and they spread the shift edges
by 226.7 ps at SS against the plan's 0.2 ns (edge-offsets-2).

The insertion budget follows from the floorplan. The top's own tree, with
BUFx24 at the root and BUFx12 to BUFx24 below, reaches its registers in about
500 ps at SS. A partition pin that is reached in 260 ps or less then sets
nothing, since 260 + 240 = 500 ps, so that is the target for the slowest pin.

What changed
------------

``clock_spine.tcl`` builds one spine for each stagger group, so that each
group's clock mux stays in the path to its two partitions:

- The three muxes stand at the middle column's x beside a BUFx24 root.
- Pairs of INVx13 repeaters, at most 150 um apart, run along the free rows
  under the lower row to the column's clk pin x.
- A BUFx12 drives the lower partition's pin. An INVx13 riser crosses the
  lower partition on M7 to an INVx8 in the channel between the rows, which
  drives the upper pin. The vertical channels between partitions have no
  rows (rows under 14 um get no taps), so no buffer can stand there.
- The spine nets take a rule of 5 times the minimum width on M2 to M7. With
  M2 and M3 left narrow, jogs near a root added up to 18 ps and the pins
  swung by up to 40 ps from one global route to the next; with them, by 3 ps.
- The 19 spine cells and muxes are SLVT, which took 38 ps off the slowest
  pin, although the top's clock cells are otherwise LVT.

``after_tree.tcl`` and ``clock_balance_routed.tcl`` balance pins and
registers on the mean of three global routes, since on the spines the
placement estimate reads up to 50 ps early, and the routed balance fixes its
target on the first pass instead of raising it on each.

Figures (SS unless noted; arrivals are the mean of three global routes, the
rest from the flow's reports; the old grid and RTL, in a build of its own):

===============================  ==========  ==========  ==========  ==========
Figure                           4_cts       4_cts       5_1_grt     5_1_grt
                                 before      after       before      after
===============================  ==========  ==========  ==========  ==========
Top registers, mean (ps)         681.0       495.5       679.7       506.4
Partition pins (ps)              396-425     258-272     420-428     267-279
Setup WNS (ps)                   -272.0      -249.1      -183.6      -110.8
Setup TNS (ns)                   -41.1       -35.5       -6.72       -2.60
Hold buffers added               4,526       3,109       6,147       3,257
Shift spread SS/TT/FF (ps)       214/146/123 202/164/153 230/193/171 174/178/161
Delay pairs                      112         52          120         57
===============================  ==========  ==========  ==========  ==========

Tried at the tree stage and left out: clock layers M6 to M7 only (the group 0
spine detoured to about 400 ps), the root in the free rows (14 ps later),
moving the muxes before the tree is built (the top's tree grew to 545 ps),
BUFx16f spines (30 ps slower than inverters), a sink cluster of 16 (16 ps for
540 more buffers) and a tree of inverters alone (15 ps for 440 more cells).

Not checked in this run: detailed routing, sign-off and the edge offsets;
the integrated run on the new grid covers them (bev_pool-final-6). The shift
spread at 4_cts reads 202.3 ps at SS on the placement estimate, which prices
the spines low; on global routes it is 174.0 ps. Setup TNS on global routes
varied from -2.6 to -24.9 ns between near-identical runs, with the merge
stage's FIFO read paths, so the TNS row shows no trend.
