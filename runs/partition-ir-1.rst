Camera partition, IR drop at the ends of the pin channel rows (partition-ir-1)
==============================================================================

The routed partition of partition-signoff-full-2 failed only its VSS drop,
and VDD sat just under the limit at the same cell::

  fail drop/VSS: 0.804 % (at most 0.8), 5.63 mV at clkbuf_leaf_2_clk (49.95, 76.68)
  pass drop/VDD: 0.77071 % (at most 0.8), 5.39 mV at clkbuf_leaf_2_clk (49.95, 76.95)

We read the voltage and current tables of the ir check. Every cell above
4 mV stands at the end of a row beside a macro: the leaf buffer named above, the
buffers on the SRAM clock pins (clock_macro_buffer_0, 1, 4 and 7) and a few
hold buffers. Away from those row ends no cell reads more than 2.8 mV on VSS
or 3.6 mV on VDD, so the MAC band itself was never the problem. At the worst
cell the M1 and M2 rails carry about 39 uA west for 4.3 um to the VSS strap
at x = 45.66 um. The next strap east, at 51.06 um, lies over the halo of
u_ray1, where the rails have already stopped at 50.49 um, so it takes no
current from the row. A row that ends at a macro has straps on one side
only, and the regular 5.4 um pitch can leave its end up to a whole pitch
from a via, where a cell in an open row is at most half a pitch from one and
is fed from both sides.

Seven row ends face a macro: both ends of each of the three pin channels
and the east edge of the angle table. With the straps' phase, three of them
are more than half a pitch from a strap of one net or both: the west and
east ends of the first channel (4.0 and 4.8 um to the farther net) and the
angle table's edge (4.3 um). The other four lie 0.9 to 2.4 um from both nets
and read at most 2.8 mV. ``grid.tcl`` now finds the row ends by query and
adds one M5 pair, VSS and VDD at the regular width and spacing, 0.4 um inside
every end that is more than half a pitch from the regular straps. That gives three pairs over the
whole height of the partition, at 20.39, 36.91 and 49.84 um. The M5 and M6
pitch and every other layer are unchanged.

The floorplan reran, and with it the whole flow, on the default 8 threads.
The new straps moved the placement a little (57,844 cells and taps against
58,061). Global route ended with 19 gcell edges over their adjusted
capacity, all with free tracks, against 16 before, and the detailed route
closed with no violations. The ir and slack checks then ran on a snapshot of
the build::

  PASS  slack        36 of 36 items passed, 636 s
  pass drop/VDD: 0.42929 % (at most 0.8), 3 mV at u_angle_table.u_table.u_macro (10.52, 23.376)
  pass drop/VSS: 0.396 % (at most 0.8), 2.77 mV at u_angle_table.u_table.u_macro (10.52, 22.992)
  figures: period_ns=0.7407 setup_slack_ns=0.021793 hold_slack_ns=0.006977

The worst drop now sits on the angle table's own supply pins, at about half
the partition's share of the budget. Hold at FF kept 7.0 ps, so no input pin
needed an ECO this time. The ir item failed only on the pending row, which
nothing failed under any more, and the row is gone from ``signoff/pending``.
A second run of the same snapshot checked the grid, the route and the
electrical and clock limits::

  PASS  grid         7 of 7 items passed, 351 s
  PASS  routing      6 of 6 items passed, 573 s
  PASS  electrical   13 of 13 items passed, 583 s
  PASS  clocks       10 of 10 items passed, 891 s

A rebuild from the final ``grid.tcl`` gave the same DEF and netlist byte for
byte, and a GDS that differs only in its dates.

=========================  ====================  ====================
Figure                     before (full-2)       partition-ir-1
=========================  ====================  ====================
VSS drop                   0.804% (5.63 mV)      0.396% (2.77 mV)
VDD drop                   0.771% (5.39 mV)      0.429% (3.00 mV)
Setup WNS (SS)             +17.4 ps              +21.8 ps
Hold WNS (FF)              +6.2 ps               +7.0 ps
Hold WNS (TT)              +9.7 ps               +9.2 ps
Router violations          0                     0
Overflow (tracks)          16                    19
Cells and taps             58,061                57,844
Cell area (um2)            7,869                 7,890
Wire (um)                  625,270               627,817
Clock latency SS/TT/FF     244.5/185.1/151.3 ps  240.0/180.1/146.0 ps
=========================  ====================  ====================

The before column was measured again on the build of partition-signoff-full-2
with the same two checks and matched that run. Clock latency is the mean
register arrival that the partition's timing views give, so the top needs
the new views before its next run. Only the ir, slack, electrical, clocks,
routing and grid checks ran on partition-ir-1. The whole sign-off and the
shift-mode IR case were not run.
