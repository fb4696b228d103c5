Shift clock edge offsets
========================

Written by ``checks/report_excerpts.py`` from the edge-offset log ``/var/cache/lachlan-bev/logs/eco2-edge-offsets.log`` of run release-1.3 at commit ``b0915b1``.

Every edge of one stagger group against every edge of another, measured flat over all registers of the top and the six partitions, with 5% OCV (earliest arrival early, latest late). An offset is the smallest distance between the two edges' arrival windows over a 5 ns period and must be at least 1200 ps at every corner. The spread is the arrival window over all edges, against the plan's budget of 200 ps. Offsets in ps:

===============  ===============  ======  ======  ======
Edge             Edge             SS      TT      FF
===============  ===============  ======  ======  ======
shift_clk0 rise  shift_clk1 rise  1526.3  1550.8  1549.2
shift_clk0 rise  shift_clk1 fall  1783.7  1802.4  1804.9
shift_clk0 rise  shift_clk2 rise  1531.2  1541.7  1546.5
shift_clk0 rise  shift_clk2 fall  1250.0  1276.4  1285.4
shift_clk0 fall  shift_clk1 rise  1245.2  1279.1  1287.6
shift_clk0 fall  shift_clk1 fall  1502.5  1530.8  1543.3
shift_clk0 fall  shift_clk2 rise  1795.3  1796.9  1800.2
shift_clk0 fall  shift_clk2 fall  1514.1  1531.6  1539.1
shift_clk1 rise  shift_clk2 rise  1552.6  1596.4  1615.3
shift_clk1 rise  shift_clk2 fall  1814.2  1858.2  1874.6
shift_clk1 fall  shift_clk2 rise  1273.6  1327.7  1356.5
shift_clk1 fall  shift_clk2 fall  1535.1  1589.5  1615.8
smallest         -                1245.2  1276.4  1285.4
spread           -                171.9   148.7   137.9
===============  ===============  ======  ======  ======

The check's verdicts::

  OFFSETS PASS shift SS
  OFFSETS PASS shift TT
  OFFSETS PASS shift FF

A run with a partition's parasitics missing failed, as it must.
