Camera partition, first placement (partition-place-1)
=====================================================

The first full-size placement, LANES 48, with scan flops swapped in and ideal
clocks. Timing met at the slow corner (worst setup slack +18.8 ps), but the
global route of the placed cells left 1,502 tracks of overflow, 902 of them on
M6::

  Total          3513687       1027337           29.24%             7 /  3 / 1502
  [INFO GRT-9011] Tightest area (88.9, 0.0) (91.2, 2.3) um: 108% of what detailed routing can fill

The congestion report put the worst edges around x = 89 to 100 um, at the
south edge and just above it, on nets such as ``col_tdata[228]`` to
``col_tdata[246]`` and ``col_tuser[*]``. The angle table stood there, flush
with the core's south edge in the middle. Its obstruction covers M1 to M4, so
the column pins under it had to run along the edge below it, and the cells
around it detoured on M6. The plan's "beside the pins" had put a macro right
on the pins' escape.

The angle table moved to the west end of the merge band, directly under the
first ray buffer pair and above no pins, with its pins facing east. It is read
once a column, so its place hardly bears on timing.

===================  ==================  ==================
Figure               partition-place-1   partition-place-2
===================  ==================  ==================
Setup WNS (SS)       +18.8 ps            -1.8 ps
Setup TNS (SS)       0                   -1.8 ps
Hold (FF, ideal)     -3.8 ps             -4.0 ps
Overflow (tracks)    1,502               113
Cells placed         46,699              46,283
===================  ==================  ==================

Clocks were ideal in both runs, so hold is only indicative; both hold misses
are the angle table's 50 ps hold time on its write data, which hold repair
after the clock tree takes. Nothing was routed.
