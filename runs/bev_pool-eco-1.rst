Engine top, shift hold as an ECO on the routed top (bev_pool-eco-1)
===================================================================

The top's whole sign-off bev_pool-signoff-full-3 missed hold in shift::

  fail hold/shift/SS: -141.9 ps, 78 ends
  fail hold/shift/TT: -93.3 ps, 97 ends
  fail hold/shift/FF: -70.0 ps, 99 ends

Two kinds of end missed. In shift every group's registers take their shift
clock, and the APB bridge's pclk registers take shift_clk0 through pclk's
mux and tree, about 180 ps later than the nearest registers of clk's tree, so
paths from clk's registers into the bridge's D pins miss hold. And the chain
inputs into u_part2 and u_part5 missed by up to 70 ps. The flow's shift hold
step after the tree left the scan flops' D pins out, on the belief that
sign-off does not time them with scan_en high. It does.

We chose delay on the crossings over balancing pclk's tree to clk's. The
paths are timed only in shift, where both ends take shift_clk0, and in func
they are the bridge's bounded crossings with 740 ps to spare, so delay there
costs nothing. Balancing pclk's 179 registers against the nearest of 75,000
would move them for every path they have.

The ECO stage
-------------

``eco_shift_hold.tcl`` runs between detailed routing and the final stage. It
extracts the routed wires at every corner, reads both SDCs (shift, and func as
a second mode, so that func setup stays in view), repairs hold, legalizes
only the new and resized cells, destroys the wires of every net whose pins
changed and routes them again. ``eco_timing.tcl`` writes setup and hold in
both modes at every corner before and after (``5_4_eco_timing.rpt``).

The margin is what this timing read better than sign-off on the same layout:
up to 13.0 ps at SS on the bridge's registers and the chain inputs (9.4 at TT,
7.8 at FF). Every other end read within 5.6 ps of sign-off. The chain inputs
add 6 ps, by which flat timing reads hold inside a partition worse than its
view does. The margins go on as extra hold uncertainty on those ends for the
repair only.

The step after the tree still repairs the scan hops at the SI pins on the
placement estimate (about 10,000 buffers, all of which pass after routing),
and still leaves the D pins out: with its 20 ps margin in shift alone it would
also pad the D pins of some 500 datapath registers, and a trial took func
setup at SS from -103.9 to -188.3 ps. From that step's estimate to the routed
layout, hold at the chain inputs fell by up to 84 ps, so only the routed ECO
can close them.

Figures on the layout of bev_pool-final-5 (ps; sign-off from ``--only slack``):

==================  ==============  =============  ==================  =================
Figure              ECO, before     ECO, after     sign-off, before    sign-off, after
==================  ==============  =============  ==================  =================
shift hold SS       -148.1 (65)     +17.8          -141.9              +17.9
shift hold TT       -98.3 (91)      +6.2           -93.3               +7.6
shift hold FF       -73.8 (94)      +4.0           -70.0               +5.5
func setup SS       -103.9 (55)     -112.3 (59)    -104.9              -104.8 (72 ends)
func setup TT       +2.4            -15.0          -5.4                -5.2
func hold FF        +4.4            +4.0           +4.1                +4.3
==================  ==============  =============  ==================  =================

The ECO added 1,256 hold buffers, resized 18 cells and routed 1,563 nets again
in 109 s, with no router violation. Sign-off's slack check then failed only
on the func setup rows that were already open. Func setup in the ECO's own
timing moved 8 ps because the port budgets count from the mean arrival at a
reference register that the SDC's mean-arrival procedure picked afresh after
the ECO, which shares less clock path with the launching registers. Sign-off
did not move.

One buffer went on ``s_col_tdest[2]``, where no end needed it, and costs
22.5 ps of func setup at ``u_col_dist.west_skid[9]``, still met by 7.3 ps.
Flat timing was not run on this layout.
