Shift clock edge offsets between stagger groups (edge-offsets-1)
================================================================

In shift the tester pulses the three group clocks 250 ps high every 5 ns,
rising at 0, 1,667 and 3,333 ps, and every edge of one group must lie at
least 1.2 ns from every edge of another at the registers. ``make
edge-offsets`` (or ``make offsets``) measures this flat, on the same inputs
as flat timing (the top netlist and six routed partition netlists with their
SPEF, under the top's shift SDC), at SS, TT and FF. For each group it takes
the earliest and latest arrival of the rising and the falling edge over all
its registers, in the top and in the partitions. Macros are left out, since
test mode holds their chip enables low. For every pair of edges of
different groups it prints the smallest offset, the wrap into the next
period included, and over all registers and edges it prints the spread of
clock arrival against the edge. The judged figures are the derated ones
(early arrival with the 0.95 derate for the earliest, late with 1.05 for the
latest). The nominal ones, with the derates taken off, are printed beside
them, and ``build/flat/TOP/offsets_shift_CORNER.rpt`` splits every window by
level (top, ``u_part0`` and so on) with its earliest and latest register.

The check fails on an offset under 1,200 ps, a spread over 200 ps, a group
clock whose waveform differs from the tester's, a register on no shift
clock, and on every input fault that fails flat timing. Every run also
repeats SS with a partition SPEF that does not exist, and must fail there::

  OFFSETS FAIL shift SS: missing input build/flat/final/missing.spef
  OFFSETS fails on missing parasitics, as it must

Inputs
------

The first run took the top's global-route database with estimated
parasitics, as in flat-timing-1, before the top was routed. The second took
the routed top and its extracted SPEF of 01:06. Both take the routed
partition with its SPEF. On the routed top 70,049 flops are counted:
34,937 on ``shift_clk0`` (17,381 in the top and 8,778 in each of ``u_part0``
and ``u_part3``) and 17,556 on each of ``shift_clk1`` and ``shift_clk2``.
The TAP's flops run on tck.

Results
-------

==============================  ==========  ==========  ==========
Figure (derated)                SS          TT          FF
==============================  ==========  ==========  ==========
Estimated top
Smallest offset (limit 1,200)   1,178.2 ps  1,242.5 ps  1,267.6 ps
Spread (limit 200)              238.8 ps    174.5 ps    149.4 ps
Routed top
Smallest offset (limit 1,200)   1,204.1 ps  1,262.5 ps  1,289.8 ps
Spread (limit 200)              226.1 ps    165.4 ps    138.2 ps
Smallest offset, nominal        1,270.3 ps  1,311.1 ps  1,328.9 ps
Spread, nominal                 160.6 ps    117.3 ps    99.6 ps
Verdict                         FAIL        PASS        PASS
==============================  ==========  ==========  ==========

On the routed top every offset keeps 1,200 ps, but the spread at SS is
226.1 ps against 200. At every corner the closest pair is the falling edge
of group 0 and the rising edge of group 1, which the tester sets 1,417 ps
apart. At SS::

  group      edge level     ideal  earliest    latest  lat. min  lat. max
  shift_clk0 rise all         0.0     546.1     759.8     546.1     759.8
  shift_clk0 fall all       250.0     808.7    1022.2     558.7     772.2
  shift_clk1 rise all      1667.0    2226.3    2385.3     559.3     718.3
  shift_clk1 fall all      1917.0    2490.9    2658.8     573.9     741.8
  shift_clk2 rise all      3333.0    3886.6    4013.2     553.6     680.2
  shift_clk2 fall all      3583.0    4150.4    4289.6     567.4     706.6

  SS  derated: smallest offset 1204.1 ps (shift_clk0 fall to shift_clk1 rise, limit 1200), spread 226.1 ps (limit 200)

The spread is the top's own. Group 0's rising edge reaches the top's flops
between 546.1 and 759.8 ps, and those of ``u_part0`` and ``u_part3`` between
586.7 and 741.5 ps. Both ends of the top's window lie in the APB bridge: the
earliest is a core-side flop (``u_apb_bridge.access_wdata[4]``) and the
latest an APB-side flop behind pclk's mux (``u_apb_bridge.hold_addr[1]``).
The same split is behind the shift hold misses of flat-timing-1.

The derates alone take about 65 ps of the 200 ps at SS, since each side
moves 5% of an insertion delay near 650 ps. The nominal spread at SS must
therefore stay near 135 ps for the derated one to pass. It is 160.6 ps here,
of which the top's flops alone span 148.8 ps (574.9 to 723.7 ps).

What was not run
----------------

Macro clock pins and clock gates are not counted as registers. The top and
partition SPEF each hold one extraction for all three corners, so only the
libraries change between corners.
