Engine top, closing setup on the integrated layout (bev_pool-final-6 to -9)
===========================================================================

bev_pool-final-6 was the first layout with the new grid (bev_pool-ir-1), the
clock spines (bev_pool-clock-1), the routed shift hold ECO (bev_pool-eco-1)
and the port stage's output register loaded through multiplexers. Shift hold
closed at every corner, setup at SS did not::

  before  func   setup slow    worst  -112.6 ps, 361 ends below 0
  after   shift  hold  slow    worst    32.9 ps, 0 ends below 0
  after   shift  hold  fast    worst    14.4 ps, 0 ends below 0

The misses fell into three groups (flow's final timing, SS):

==============================================  ========  =====
Ends                                            Worst ps  Count
==============================================  ========  =====
FIFO entries' clock gates (ENA)                 -112.4    15
m_rec_tdata outputs                             -60.5     44
port stage's output register, D                 -51.4     273
other merge-stage registers                     -35.5     29
==============================================  ========  =====

The FIFO gates take their enable from ``rec_tvalid``, which leaves an upper
partition 432 ps after its clk pin and crosses the lower partition to the
strip, and the gates see the clock about 220 ps before their flops. The port
stage stood 200 um west of the record pins (x = 537 to 766 um, median 581),
pulled towards the FIFOs it reads, so ``m_rec_tready`` fanned out over 230 um
and each output crossed 200 um of strip.

What changed, one run each:

- bev_pool-place-15: a placement region at the east end of the merge lane
  for the last stage's own output and skid registers. The FIFO read paths
  into them then crossed the strip, and placement read -337.8 ps (it was
  -190.2 ps). Stopped after the tree.
- bev_pool-final-7: a register slice behind the last stage instead, whose
  output and skid registers alone stand in that region, with a registered
  ready towards the stage, and FIFO entries that load at the write pointer
  in every cycle unless the FIFO is full, so that their gates' enables come
  from registers. Placement read -119.9 ps and the routed top -27.1 ps, with
  3 ends left: FIFO 4's ready flag (-27.1 ps) from u_part4's ``rec_tvalid``
  through the count adder, and two near zero.
- bev_pool-final-8: setup repair in func with a 5 ps margin at the start of
  the routed ECO. Its own timing then read +5.0 ps. The flow's final report
  read -23.6 ps, and flat timing -16.2 ps, both on ``m_rec_tready`` to the
  slice's output register: the port budgets count from a reference register
  that the SDC's mean-arrival procedure picks afresh in each session, and the
  shared clock path with it, worth up to 25 ps of pessimism removal, differs
  between the picks. On that layout flat timing passed shift at SS and FF
  and func at FF, and the edge offsets passed at every corner (SS derated:
  smallest offset 1,255.8 ps, spread 179.5 ps).
- A faster FIFO count (each count's neighbours formed from the register,
  the late rec_tvalid only selecting) and a leaner slice both moved the
  placement far from that of final-7 (-261.6 to -677.5 ps at placement,
  bev_pool-place-16 to -18), so neither stayed; the layouts below keep
  final-7's netlist and placement, which rebuild exactly.
- bev_pool-final-10 and -11: the spine without its wide rule, a 12 ps hold
  margin into the partitions, slew repair, and a second setup repair after
  the ECO's hold buffers. ECO timing -20.8 ps (final-11).
- bev_pool-final-12 and -13: a 15 ps setup aim, data net delays counted 25%
  later for the repairs, and a buffer beside each upper partition pin fed
  from more than 100 um away. ECO timing +2.8 ps and -4.5 ps.
- bev_pool-final-14: the wide rule back, and the upper pins counted 35 ps
  later in the balance. ECO timing +4.5 ps at SS, every hold met; the flow's
  final report -14.1 ps and flat timing -18.9 ps on m_rec_tready.

==========================  ========  ========  ========  ========  ========
Figure (SS)                 final-6   final-7   final-8   final-13  final-14
==========================  ========  ========  ========  ========  ========
Placement setup WNS (ps)    -190.2    -119.9    -119.9    -119.9    -119.9
Routed, ECO timing (ps)     -112.4    -27.1     +5.0      -4.5      +4.5
Final report (ps)           -112.4    -27.1     -23.6     -9.9      -14.1
Sign-off setup (ps)         n/a       n/a       -46.5     -65.4     -24.9
Top registers (ps)          507       507       507       552       536
==========================  ========  ========  ========  ========  ========

The gap between the flow's timing and sign-off's is the open cause. It sits
on wires that cross a lower partition: the spine's riser to the upper pins
and the upper row's outputs and inputs. The flow's extraction reads them
faster than sign-off does by 20 to 55 ps, and each correction that we put
in from one sign-off run (the 35 ps on the upper pins, the 25% net margin)
left part of it. Flat timing of final-14 passes func at FF and shift at SS
and FF, and the edge offsets pass at TT and FF; at SS the arrival spread is
203.8 ps against 0.2 ns, since the top's registers now stand 536 ps down
the tree (edge-offsets-4; it was 179.5 ps on final-8, edge-offsets-3).
