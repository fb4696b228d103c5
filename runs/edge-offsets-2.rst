Shift edge offsets on bev_pool-final-5 (edge-offsets-2)
=======================================================

``make edge-offsets`` on the same inputs as flat-timing-2. Every pair of edges
of different stagger groups is measured over every register of both groups,
the partitions' own registers included, with the SDC's 5% derates (the
earliest arrival early, the latest late).

======  =========================  ==========================  ===============  ===============
Corner  Smallest offset, derated   Pair                        Spread, derated  Spread, nominal
======  =========================  ==========================  ===============  ===============
SS      1,197.8 ps                 shift_clk0 fall, clk1 rise  226.7 ps         159.1 ps
TT      1,262.3 ps                 shift_clk0 fall, clk1 rise  158.3 ps         108.9 ps
FF      1,287.2 ps                 shift_clk0 fall, clk1 rise  131.5 ps         91.7 ps
======  =========================  ==========================  ===============  ===============

At SS the closest pair misses the specification's 1.2 ns by 2.2 ps with the
derates, and the spread exceeds the plan's 0.2 ns budget by 26.7 ps; TT and
FF pass. The nominal offsets are at least 1,265.7 ps. The latest edges of
group 0 belong to the APB side's registers behind pclk's mux, whose tree is
padded to meet clk's, and to the gated FIFO entries; the earliest of group 1
to u_part1's and u_part4's first tree levels. On bev_pool-final-4 the same
check read 1,203.4 ps and 217.3 ps at SS, so the shift hold step and the
tighter slew aim of bev_pool-final-5 moved the closest pair by 5.6 ps. A
shallower top tree is the cure that we see: the derates alone take about
65 ps of the budget on a 650 ps tree.
