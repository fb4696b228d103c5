Engine top, the flow's extraction against sign-off's (bev_pool-extraction-1)
============================================================================

The top's whole sign-off bev_pool-signoff-full-7 failed only setup at SS,
-24.9 ps on 15 ends, on the layout of bev_pool-final-14, whose own ECO
timing had read +4.5 ps. Four attempts had treated the gap as a margin
(bev_pool-closure-1). This run looks for its cause.

The same timing, two extractions
--------------------------------

The router's timing was run twice on the final database of bev_pool-final-14,
at SS in func, once with the router's own extraction (the flow's final SPEF)
and once with the SPEF that sign-off wrote for that layout. Sign-off
extracts with OpenROAD from the DEF, with the same rules and the same cut
resistances.

================================================  ===========  ==============  =========
End (setup, SS, ps)                               Own SPEF     Sign-off SPEF   Sign-off
================================================  ===========  ==============  =========
u_col_dist.free_local[5] from u_part5/col_free    +33.9        -23.1           -24.9
u_rec_merge.gen_fifo[5].records[3] from u_part5   +36.4        -22.0           -24.1
u_rec_merge.gen_stage[1].main[62]                 +14.2        -22.0           -21.6
u_rec_merge.gen_stage[2].turn[1]                  +22.3        -21.2           -21.1
================================================  ===========  ==============  =========

With sign-off's SPEF the router's timing reads within 2 ps of sign-off, so
the whole gap is the extraction. On the first path it splits as follows:

- Clock: u_part5's clock pin is reached at 275.4 ps with the router's
  extraction and 314.7 ps with OpenROAD's. The spine's riser to the upper
  row is routed on its wide rule (M7 at 0.16 um). The router's extraction
  gives the riser 635 ohm and 37 fF; OpenROAD's gives 2,418 ohm and 21 fF,
  the resistance of a wire of default width. The spine's inverters after
  the riser then see a slower edge (spine_upper_2: 25.2 ps against 44.8 ps).
- Data: the wires from the upper row across the lower partitions and along
  the channel between the rows read 2 to 16% more capacitance in OpenROAD's
  extraction, about 18 ps on this path.

Over all nets of more than 2 fF, OpenROAD's extraction reads a median of 0.91
times the router's capacitance. The long nets over the partitions read up to
1.25 times, and the spine's nets 0.53 to 0.57 times.

What changed
------------

The top's ECO stage and its final parasitics now take OpenROAD's extraction
(``extract.tcl``, called from the router's sessions through
``extract_routed.tcl``): the router writes the DEF, OpenROAD extracts it as
sign-off does, and the router reads the SPEF back at each corner. The margins
that stood in for the gap went: the 25% net derate on data wires, and the
hold margins of 13 ps (bridge and chain inputs) and 12 ps (partition pins),
now 5 and 4 ps.

The riser correction of 35 ps in the tree's balance stays: it already counts
the riser as sign-off reads it.

Layouts
-------

Each on the routed database of bev_pool-final-14 (placement and tree
unchanged), ECO stage only; figures from the ECO's timing after the ECO, with
OpenROAD's extraction, func setup at SS:

=================  =====================================================  ===========  ====
Layout             ECO                                                    Setup (ps)   Ends
=================  =====================================================  ===========  ====
bev_pool-final-15  one round, OpenROAD's extraction                       -39.6        4
bev_pool-final-16  two rounds, hold margins 5/6/4 ps                      -34.9        10
bev_pool-final-17  strip logic out of the channels, then two rounds       -15.7        1
bev_pool-final-18  as -17, with useful skew after the repair              -4.0         1
bev_pool-final-19  strip step of its own, then two rounds                 -1.5         1
bev_pool-final-21  three rounds                                           -11.0        1
bev_pool-final-22  skew first on paths from the partitions                +15.8        0
=================  =====================================================  ===========  ====

In bev_pool-final-15 the chain inputs into u_part5 missed func setup
(scan_in[5], -36.7 ps) behind the hold buffers that the old margins had put
there. In bev_pool-final-16 every miss was inside the record merge: the
merge stage's owner select to its data registers climbed from the strip
(y = 51 um) to the channel between the rows (y = 218 um) and came back,
through buffers and remapped gates that stood in that channel. Eleven such
groups (65 gates, 131 buffers) reached no partition pin and no port; the
ECO now removes their buffers and moves their gates back into the strip
before it repairs. In bev_pool-final-17 one end was left:
u_rec_merge.gen_fifo[4].ready, from u_part4's rec_tvalid (433 ps after its
clock pin inside the partition) across u_part1 and through the FIFO count's
adders, with nothing left to size.

bev_pool-final-18 added useful skew: a register that still misses after the
repair takes its clock later through buffers beside its clock pin, while
what it launches and its own hold keep 20 ps. There the strip step ran
inside the first round, and the removed buffers' nets kept their old
extraction, so that the first round read setup at -5.6 ns and put skew
buffers on 227 registers before the second round undid the misses. The
strip step then got its own session (``eco_strip.tcl``), which repairs slew
and load alone and routes the changed nets before any timing is read, and
skew takes only misses within 30 ps (bev_pool-final-19, no skew buffers).

In bev_pool-final-19 and -21 the FIFO 4 ready flag was repaired each round
to +15 ps on the repair's estimate of the wire across u_part1 and routed
at -1.5 and -11.0 ps. In bev_pool-final-22 the last misses on paths from a
partition take their skew before the repair, on extracted wires, so the
repair leaves those wires alone: nine skew buffers on six registers
(free_local[5], FIFO 4 and 5 counts, ready flags and FIFO 4's record
count). Three rounds then converge, the last changing 16 nets, and every
check of the ECO's timing passes:

===================  ==========  ==========  ==========
Figure (ps)          SS          TT          FF
===================  ==========  ==========  ==========
func setup           +15.8       +81.4       +114.0
func hold            +29.8       +19.1       +10.9
shift setup          +598.6      +645.1      +671.1
shift hold           +18.4       +17.8       +10.9
===================  ==========  ==========  ==========

The router left no violation after the last round.

bev_pool-final-23 adds the wide rule on the nine slowest crossings, after
bev_pool-slack-22 found four loads over the 320 ps slew limit on the layout
of bev_pool-final-22 (worst 373 ps at ``rebuffer129815/A``, a 166 um run
across u_part1 with 59 fF of wire). Its ECO timing reads +15.7 ps setup at
SS and +11.0 ps hold at FF, and the top's final timing on the same
extraction (``final_timing.tcl``) equals it.

Sign-off on that layout
-----------------------

bev_pool-slack-23 (slack and electrical alone) passed both, and the whole
sign-off bev_pool-signoff-full-8 gave SIGNOFF PASS with 30 checks:

====================  ===========  ===========  ===========
Figure (ps)           SS           TT           FF
====================  ===========  ===========  ===========
func setup            +14.8        +90.9        +135.4
func hold             +31.9        +18.1        +10.9
shift setup           +598.6       +645.1       +671.1
shift hold            +18.8        +19.5        +10.9
====================  ===========  ===========  ===========

The ECO's own timing read setup at SS 0.9 ps above sign-off and hold at FF
within 0.1 ps. Static IR drop 1.31%, DRC and LVS pass.

The project's own checks on that layout: flat timing (flat-timing-6) misses
func setup at SS by 26.1 ps and func hold at FF by 11.0 ps, on port paths
alone; the shift arrival spread at SS (edge-offsets-6) is 217.3 ps against
0.2 ns, up from 203.8 ps, with the smallest offset at 1,207.4 ps. The
latest registers of shift_clk0 are the APB bridge's, 523 to 600 ps down
pclk's padded tree, and the skewed free_local[5] at 593 ps; the earliest of
clk's stand at 437 ps. Both stay in ``signoff/pending``.
