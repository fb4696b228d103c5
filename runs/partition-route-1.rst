Camera partition, routes (partition-route-1 to -5)
==================================================

The first detailed route (partition-route-1) ended with four violations
after six rounds, all of one kind::

  violation type: Metal Spacing
      srcs: inst:u_ray_buffer.u_ray1.u_macro inst:u_ray_buffer.u_ray2.u_macro
      bbox = (84.7400, 34.1760) - (84.7660, 80.9760) on Layer M4

Each one lies at a joint between two macro pairs. The floorplan put each pair
on the site grid from the end of the last, which left 26 nm between the two
macros, and each macro's obstruction covers M4 up to its edge. M4 asks 72 nm
from metal wider than 25 nm. ``macros.tcl`` now leaves 72 nm between pairs,
and ``outline.tcl`` counts the two gaps into the core width, which grew by
three sites to 247.968 um.

In partition-route-3 the region adjustments beside the macro pin edges came
out of the global route settings (partition-grt-1), and route-4 and route-5
tried two ways of clocking the column buffer macros (partition-cts-1).
Detailed routing closed clean in every run after the first.

====================  ========  ========  ========  ========  ========
Figure                route-1   route-2   route-3   route-4   route-5
====================  ========  ========  ========  ========  ========
Overflow (tracks)     18        23        13        17        16
Router violations     4         0         0         0         0
Setup WNS (SS)        +13.0 ps  +15.7 ps  +10.6 ps            +13.4 ps
Hold WNS              +7.1 ps   +4.8 ps   +5.1 ps             +6.1 ps
Cells and taps        57,478    57,408    58,951              58,061
Cell area (um2)       7,803     7,771     7,954               7,869
Utilization           69.0%     68.8%     69.3%               69.1%
Wire (um)             623,053   618,707   630,637             625,270
====================  ========  ========  ========  ========  ========

Slacks of route-1 are at global route. Those of the others come from the
flow's final report on the router's own extraction, at both corners in one
session. Cell area leaves out the 106 um2 of taps, as in the placement
records. Route-4 stopped after detailed routing, since its hold buffers had
already ruled it out. Filler cells fill every row. The platform has no metal
fill rules for ASAP7, so no metal fill was added. The SRAMs have no layout in
the platform and stand as empty cells in the GDS.

Floorplan to GDS takes under two minutes on 8 threads. By the steps' own
logs in partition-route-3 (route-5 alike): floorplan 7 s, placement 21 s, the
tree and its repair 12 s, global route with repair 17 s, detailed route 11 s
and the final report 7 s, besides the GDS merge and the reports around them.
