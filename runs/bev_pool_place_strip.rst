Engine top, strip regions and the first placements (bev_pool-place-1 to -4)
===========================================================================

These runs used a stand-in abstract of the partition (252.1 x 178.2 um, pins
on the south edge, M6 supply straps, an insertion delay of 280 ps counted
into its arcs), since the partition's own views did not exist yet. The top is
796.6 x 416.9 um with the strip's registers held in regions by unit.

The ideal latency of minus the partition's insertion delay on the six clk
pins stands for the early clock that the tree will give them. In
bev_pool-place-1 the regions covered the strip but for 20 rows along the
lower row. The placer closes a region that holds cells to every other cell,
so port, repair and timing-driven buffers could only go to that band, the
channel between the rows and the north margin. A merge-stage bit from ``gen_stage[0]`` to ``gen_stage[1]``
went up the channel between ``u_part0`` and ``u_part1`` to the north margin
and back::

  u_rec_merge.gen_stage[0].main[270]   265.2  10.0
  load_slew10960                       266.8 226.8
  load_slew10961                       266.8 407.4
  load_slew11974                       268.9 219.2
  u_rec_merge.gen_stage[1].main[270]   524.0   7.6
  slack -581.7 ps

In bev_pool-place-2 the regions guide global placement only: they are
removed after it, and global placement leaves the netlist alone. The
placement step of the flow ends with electrical repair, so bev_pool-place-3
adds the flow's timing repair after placement.

bev_pool-place-3 was left with twelve endpoints: the record port, the merge
arbitration and the configuration read mux. The arbitration of stage 2 ran
from x = 531 um to 671 um because the distribution region of column 2 lay
between the merge regions of columns 1 and 2. bev_pool-place-4 splits the
strip into two lanes: the merge chain in the lower one, each stage's region
touching the next, and the distribution stages in the upper one under their
column pins. The regions also leave free rows along the south edge, along
the lower row and 15 um at either end for the port buffers.

=====================  ========  ========  ========  ========
Figure                 place-1   place-2   place-3   place-4
=====================  ========  ========  ========  ========
Regions released       no        yes       yes       yes
Repair after placing   no        no        both      both
Lanes                  one       one       one       two
Setup WNS (SS)         -581.7    -481.6    -127.6    -17.4
Setup TNS (SS)         -22197    -187682   -790      -26
Failing endpoints      not kept  not kept  12        3
Cells placed           43,440    39,342    43,871    45,005
=====================  ========  ========  ========  ========

Unchecked: these runs rest on a stand-in view, so their figures are
estimates of the floorplan only. Clocks were ideal throughout.
