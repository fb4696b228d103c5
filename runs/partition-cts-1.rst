Camera partition, clock tree and SRAM clocks (partition-cts-1 to route-5)
=========================================================================

The tree is built on the placed design with clock wires estimated on M5
(19 ohm/um, against the platform's 51), BUFx12 cells, a skew limit of 25 ps
and a slew aim of 70 ps (``after_place.mk``). The 13 SRAM clock pins are taken
off the clock net before the tree (``clock_prepare.tcl``), so that the builder
does not give them an early tree of their own. The step after the tree
(``after_tree.tcl``) puts them back, reads the SDC again with
``clock_tree_built`` set, so that the port budgets count from the measured
mean arrival, frees ``scan_en`` so that the hops along the chains get hold
repair, and repairs setup and hold at both corners with 6 ps of hold in hand.
The builder's report in partition-route-5, before the macros are hung on::

  [INFO CTS-0901]  Latency 271.5 - 285.4 ps, skew 13.9 ps, largest slew at a register 51.1 ps, wire 15549 um

In partition-cts-1 each macro went straight onto the leaf net whose buffer
stood nearest its clock pin. A column buffer macro has its clock pin at the
north edge of the core, about 70 um from any leaf, and the worst hold skew
showed it clocked far behind the registers that write it::

   144.7 source latency u_col_in.cb_wr_data[191]$_DFFE_PP_/CLK ^
  -242.8 target latency u_col_buffer.u_bank1_depth.u_macro/clk ^
  -101.9 hold skew

Every macro input then asked about 150 ps of hold (the macro's own 50 ps on
top). In partition-cts-2 each macro has a BUFx12 of its own beside its clock
pin, fed from the net that drives the nearest leaf buffer.

==========================  ==================  ==================
Figure (after repair)       partition-cts-1     partition-cts-2
==========================  ==================  ==================
SRAM clock                  leaf net            own buffer
Worst hold skew (FF)        -101.9 ps           -57.5 ps
Hold buffers (tree step)    5,520               3,489
Setup WNS (SS)              +2.4 ps             +8.7 ps
Hold WNS (both corners)     +6.0 ps             +6.1 ps
==========================  ==================  ==================

On the final floorplan (partition-route-3) a column buffer macro was still
clocked 46 ps after the register that writes it at FF (221.0 ps against
175.1 ps), since the 70 um branch to its buffer slowed the tree net that fed
it. Feeding it one level further up (partition-route-4) brought it to 18 ps,
but that branch then hung on a net with many leaves, their registers moved
apart, and hold repair took 1,200 more buffers, most of them on flop data
pins. In partition-route-5 a far macro gets a pair of buffers: the first
stands beside the driver of the leaf's net, on the net above it, and drives
the long wire alone, and the second drives the pin. The macro is then 21 ps
behind its writers at FF and the tree's other branches are untouched.

===========================  ==========  ==========  ==========
Hold buffers, by what they   route-3     route-4     route-5
feed (after global route)
===========================  ==========  ==========  ==========
Scan inputs (SI)             2,892       3,086       2,934
Flop data (D)                1,934       2,866       1,746
Other logic                  1,034       1,272       947
SRAM inputs                  552         397         422
Total                        6,412       7,621       6,049
===========================  ==========  ==========  ==========

The scan hops take the most: the chains run QN straight to SI, and the
SDFH's hold at SI with 8 ps of uncertainty and 6 ps in hand leaves nearly
every hop short. Delay cells would take fewer buffers, but the platform bars
the small ones.
