Camera partition, ray writer rounding (partition-place-4 to -6)
===============================================================

In partition-place-4 two endpoints missed setup, both in the ray writer's
rounding, from an accumulator of the MAC array to ``rw_data``::

  u_ray_writer.rw_data[527]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  678.3  695.3  -17.0 (VIOLATED)
  u_ray_writer.rw_data[399]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  686.7  687.9   -1.1 (VIOLATED)

The path is the increment of ``(acc + 128) >>> 8``, which synthesis had built
as a ripple of eleven OR2 cells of 32 ps each. Synthesis judged it met, with
only a few picoseconds to spare, and the wires of placement took those. The
RTL is plain here, so the fix belongs to synthesis.

We tried two changes, one at a time. A 5% late derate in synthesis on top of
the SDC's (partition-place-5) made synthesis call the clock missed by 0 ps,
and it then built the MAC accumulate loop slower: five endpoints of one lane
failed, the worst by 64.1 ps from ``load_copy[4]`` to ``accumulator[23]``.
That change was dropped. High synthesis effort (partition-place-6), which the
synthesis notes advise for a clock missed by a few tenths of a percent, builds
a second netlist and keeps the better one. It met every endpoint.

===================  ==========  ==========  ==========
Figure               place-4     place-5     place-6
===================  ==========  ==========  ==========
Synthesis            medium      +5% derate  high
Synthesized cells    42,960      40,869      40,702
Setup WNS (SS)       -17.0 ps    -64.1 ps    +1.9 ps
Setup TNS (SS)       -18.1 ps    -168.1 ps   0
Failing endpoints    2           5           0
Hold (FF, ideal)     -4.2 ps     -4.2 ps     -3.9 ps
Overflow (tracks)    208         223         175
Cells placed         50,958      48,525      48,043
Utilization          67.4%       67.4%       67.5%
SLVT (placed)        13.9%       14.7%       14.8%
===================  ==========  ==========  ==========

Synthesis at high effort takes about 25 s in place of 5 s. The worst placed
path is now a rounding path to ``rw_data[495]`` with 1.9 ps to spare, so the
margin for the clock tree is small. Four repair buffers still drive up to
12 ps over the 227 ps slew limit (``place_electrical.rpt``).

The layout picture of the documents (``doc/images/bev_partition_placed.png``)
is of partition-place-6.

Unchecked: the clock tree, routing and extraction, hold at FF with a real
tree, and the shift mode's timing in the flow. Clocks were ideal, so hold is
indicative only.
