Camera partition, barred cells from the floorplan step (partition-place-3)
==========================================================================

The placed design of partition-place-3 held 5,636 cells that the platform's
don't-use list bars (``*xp*``: INVxp33, NAND2xp67, NOR2xp67, INVxp67), though
synthesis had used none. Counting them stage by stage found the source::

  1_synth            xp cells 0 of 42960
  2_1_floorplan      xp cells 7295 of 43036
  3_3_place_gp       xp cells 5678 of 53305

The flow's floorplan step resizes cells for timing before any step has set the
don't-use list, and it picked the small xp cells. The outline hook, which runs
first in that step, now sets the list, so every later resize keeps to it.

===================  ==================  ==================
Figure               partition-place-3   partition-place-4
===================  ==================  ==================
Barred (xp) cells    5,636               0
Setup WNS (SS)       -11.4 ps            -17.0 ps
Setup TNS (SS)       -11.4 ps            -18.1 ps
Failing endpoints    1                   2
Overflow (tracks)    227                 208
Cells placed         50,255              50,958
===================  ==================  ==================

Without the small cells the MAC loop met timing, and two ray writer rounding
paths missed instead (partition-place-4, the next record).
