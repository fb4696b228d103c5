Shift clock edge offsets
========================

Written by ``checks/report_excerpts.py`` from the edge-offset log ``build/checks/edge_offsets.log`` at commit ``0d1e4b0``.

Every edge of one stagger group against every edge of another, measured flat over all registers of the top and the six partitions, with 5% OCV (earliest arrival early, latest late). An offset is the smallest distance between the two edges' arrival windows over a 5 ns period and must be at least 1200 ps at every corner. The spread is the arrival window over all edges, against the plan's budget of 200 ps. Offsets in ps:

===============  ===============  ======  ======  ======
Edge             Edge             SS      TT      FF
===============  ===============  ======  ======  ======
shift_clk0 rise  shift_clk1 rise  1514.9  1547.5  1556.3
shift_clk0 rise  shift_clk1 fall  1772.2  1799.1  1810.7
shift_clk0 rise  shift_clk2 rise  1488.5  1526.7  1542.1
shift_clk0 rise  shift_clk2 fall  1207.4  1254.7  1278.5
shift_clk0 fall  shift_clk1 rise  1233.2  1273.4  1288.8
shift_clk0 fall  shift_clk1 fall  1490.5  1525.0  1543.2
shift_clk0 fall  shift_clk2 rise  1755.8  1790.0  1797.9
shift_clk0 fall  shift_clk2 fall  1474.7  1518.0  1534.3
shift_clk1 rise  shift_clk2 rise  1531.9  1588.3  1612.1
shift_clk1 rise  shift_clk2 fall  1793.5  1844.6  1870.0
shift_clk1 fall  shift_clk2 rise  1252.9  1319.5  1351.8
shift_clk1 fall  shift_clk2 fall  1514.5  1575.9  1609.7
smallest         -                1207.4  1254.7  1278.5
spread           -                217.3   170.3   146.2
===============  ===============  ======  ======  ======

The check's verdicts::

  OFFSETS FAIL shift SS: spread 217.3 ps
  OFFSETS PASS shift TT
  OFFSETS PASS shift FF

A run with a partition's parasitics missing failed, as it must.
