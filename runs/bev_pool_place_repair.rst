Engine top, reset enable and setup-only repair (bev_pool-place-9 to -11)
========================================================================

The top's RTL changed between bev_pool-place-8 and -9 (register and BIST
control), and synthesis gave 32,938 cells and then 32,637. bev_pool-place-9
missed by 75.7 ps at ``s_col_tready``, whose gate was pulled towards the
single ``port_enable`` register in the middle of the strip. That register
gates both stream handshakes, 400 um apart. From bev_pool-place-10 it stands
in the west distribution region: ``s_col_tready`` has the smaller port
budget, and ``m_rec_tvalid`` takes it from a register with most of the period
left. Placement then met setup, +19.5 ps.

On global routes bev_pool-place-10 still read -89.8 ps. The path from
``gen_stage[1].main[195]`` to ``gen_stage[2].main[195]`` carried five
HB1xp67 delay cells that the flow's post-placement repair had put in for hold
with ideal clocks::

  load_slew113626/Y (HB1xp67_ASAP7_75t_SL)     197.7
  ...
  rebuffer121614/Y (HB1xp67_ASAP7_75t_SL)      705.5
  u_rec_merge.gen_stage[2].main[195]/D         779.7   slack -89.8

bev_pool-place-11 repairs setup only after placement, in a script of our
own; hold is left to the clock tree stage.

=====================  ========  ========  ========
Figure                 place-9   place-10  place-11
=====================  ========  ========  ========
port_enable            control   west      west
Repair after placing   both      both      setup
Setup WNS (SS)         -75.7     +19.5     +21.2
Setup TNS (SS)         -1394     0         0
WNS on global routes   -99.1     -89.8     -46.8
TNS on global routes   -11377    -1879     -2010
Hold (FF, ideal)       8.9       3.3       2.4
Overflow (tracks)      n/a       n/a       143
Cells placed           47,571    47,230    46,070
Row utilization        23.1%     23.1%     23.7%
=====================  ========  ========  ========

The placed timing of bev_pool-place-11 meets the target of WNS at least
-37 ps at SS. On global routes it does not: the worst paths are the FIFO read
mux of merge stage 1, whose read pointer drives 38 loads and whose output
crosses to the stage register, at up to -46.8 ps. The layout picture of the
documents (``doc/images/bev_pool_placed.png``, placement density) is of
bev_pool-place-11.

Unchecked: clock tree, routing, hold, the shift mode in the flow and the
power grid's drop. The merge arbitration still starts at the partition pins
in the same cycle; it passes here only with little margin (the RTL changes
asked for would remove it).
