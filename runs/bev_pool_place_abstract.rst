Engine top on the partition's abstract (bev_pool-place-5 to -8)
===============================================================

The partition's abstract, written from its placed database, is 252.1 x
163.1 um, so the top became 796.6 x 386.6 um. Its arcs count no clock tree,
so the ideal latency on the partitions' clk pins is 0 here. With it,
bev_pool-place-5 missed by 61.4 ps, all in the merge arbitration::

  u_part5/rec_tlast (bev_partition)            155.3
  rebuffer102827/Y (BUFx3_ASAP7_75t_SL)        297.0
  ... FIFO record count, compare, arbitration
  u_rec_merge.gen_stage[2].turn[0]/D           752.2   slack -61.4

The partition's view gives 143 ps for ``rec_tlast`` at its smallest load,
against 85 ps for ``rec_tdata``, and the top counts the records of a FIFO
from the pin in the same cycle as its arbitration (see the open items).

In bev_pool-place-6 a BUFx4 stood beside every partition pin, which the
partition's constraints take as the top's driver and load. The partition
outputs then drove less wire, but each crossing gained about 45 ps, and WNS
went to -85.6 ps with TNS -1478 ps, so we dropped the buffers.

bev_pool-place-7 reports timing on the global routes as well. It read -60.2
ps against -58.5 ps from the placement estimate, so the estimate was not the
problem. Its worst path ran from ``s_col_tvalid`` out to a gate near the
reset control in the middle of the strip and back to ``s_col_tready``. The
gate joins ``port_enable`` with the skid state, and our assignment of logic
to regions had given it to the control region by a majority of its
neighbours. In bev_pool-place-8 a cell joins a region only when all its
neighbours with a region agree, and the 1,174 cells between units stay free.

=====================  ========  ========  ========  ========
Figure                 place-5   place-6   place-7   place-8
=====================  ========  ========  ========  ========
Pin buffers            no        yes       no        no
Logic to regions       majority  majority  majority  unanimous
Setup WNS (SS)         -61.4     -85.6     -58.5     -49.6
Setup TNS (SS)         -586      -1478     -209      -288
WNS on global routes   n/a       n/a       -60.2     -76.3
Cells placed           45,197    48,247    45,353    45,590
=====================  ========  ========  ========  ========

Unchecked: clock tree, routing and hold with a real tree. The view's scan
pins have no arcs, so scan connections between partitions are untimed.
