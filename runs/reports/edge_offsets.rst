Shift clock edge offsets
========================

Written by ``checks/report_excerpts.py`` from the edge-offset log ``build/checks/edge_offsets_release.log`` of run release-1 at commit ``bc8eb71``.

Every edge of one stagger group against every edge of another, measured flat over all registers of the top and the six partitions, with 5% OCV (earliest arrival early, latest late). An offset is the smallest distance between the two edges' arrival windows over a 5 ns period and must be at least 1200 ps at every corner. The spread is the arrival window over all edges, against the plan's budget of 200 ps. Offsets in ps:

===============  ===============  ======  ======  ======
Edge             Edge             SS      TT      FF
===============  ===============  ======  ======  ======
shift_clk0 rise  shift_clk1 rise  1526.8  1551.0  1549.4
shift_clk0 rise  shift_clk1 fall  1784.2  1802.7  1805.1
shift_clk0 rise  shift_clk2 rise  1530.8  1541.5  1546.3
shift_clk0 rise  shift_clk2 fall  1249.6  1276.2  1285.2
shift_clk0 fall  shift_clk1 rise  1245.6  1279.5  1287.8
shift_clk0 fall  shift_clk1 fall  1502.9  1531.2  1543.6
shift_clk0 fall  shift_clk2 rise  1794.9  1796.6  1799.9
shift_clk0 fall  shift_clk2 fall  1513.7  1531.3  1538.9
shift_clk1 rise  shift_clk2 rise  1552.6  1596.4  1615.3
shift_clk1 rise  shift_clk2 fall  1814.2  1858.1  1874.6
shift_clk1 fall  shift_clk2 rise  1273.5  1327.7  1356.5
shift_clk1 fall  shift_clk2 fall  1535.1  1589.4  1615.8
smallest         -                1245.6  1276.2  1285.2
spread           -                171.4   148.6   137.8
===============  ===============  ======  ======  ======

The check's verdicts::

  OFFSETS PASS shift SS
  OFFSETS PASS shift TT
  OFFSETS PASS shift FF

A run with a partition's parasitics missing failed, as it must.
