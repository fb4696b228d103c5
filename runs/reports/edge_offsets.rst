Shift clock edge offsets
========================

Written by ``checks/report_excerpts.py`` from the edge-offset log ``build/checks/edge_offsets.log`` at commit ``8d838af``.

Every edge of one stagger group against every edge of another, measured flat over all registers of the top and the six partitions, with 5% OCV (earliest arrival early, latest late). An offset is the smallest distance between the two edges' arrival windows over a 5 ns period and must be at least 1200 ps at every corner. The spread is the arrival window over all edges, against the plan's budget of 200 ps. Offsets in ps:

===============  ===============  ======  ======  ======
Edge             Edge             SS      TT      FF
===============  ===============  ======  ======  ======
shift_clk0 rise  shift_clk1 rise  1512.4  1556.1  1574.1
shift_clk0 rise  shift_clk1 fall  1773.5  1811.2  1827.3
shift_clk0 rise  shift_clk2 rise  1514.7  1557.2  1579.9
shift_clk0 rise  shift_clk2 fall  1235.2  1287.5  1315.4
shift_clk0 fall  shift_clk1 rise  1240.7  1284.7  1303.4
shift_clk0 fall  shift_clk1 fall  1501.9  1539.7  1556.7
shift_clk0 fall  shift_clk2 rise  1781.0  1823.1  1840.1
shift_clk0 fall  shift_clk2 fall  1501.6  1553.4  1575.6
shift_clk1 rise  shift_clk2 rise  1507.0  1557.7  1583.6
shift_clk1 rise  shift_clk2 fall  1770.1  1815.1  1839.3
shift_clk1 fall  shift_clk2 rise  1228.9  1289.6  1320.7
shift_clk1 fall  shift_clk2 fall  1492.1  1546.9  1576.4
smallest         -                1228.9  1284.7  1303.4
spread           -                203.8   139.6   115.7
===============  ===============  ======  ======  ======

The check's verdicts::

  OFFSETS FAIL shift SS: spread 203.8 ps
  OFFSETS PASS shift TT
  OFFSETS PASS shift FF

A run with a partition's parasitics missing failed, as it must.
