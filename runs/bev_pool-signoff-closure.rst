Engine top, whole sign-off runs of the closure (bev_pool-signoff-full-4 to -6)
==============================================================================

Each run used one snapshot of the build (``-D build=build/snap/rN``), with the
partition's own whole run partition-signoff-full-6 (SIGNOFF PASS, 30 checks,
88.1 mW) as its level. That partition run repeats partition-signoff-full-5 on
the same layout, since the partition's bench holds the top's RTL, which
changed.

bev_pool-signoff-full-4 (layout bev_pool-final-8)
-------------------------------------------------

27 checks passed, among them grid, drc, lvs, routing, clocks, gatesim,
crossings and equivalence on the new grid and clock spines. ir passed::

  pass drop/VDD: 1.2576 % (at most 1.6), 8.8 mV at u_part3 (136.08, 308.157)
  pass drop/VSS: 1.3117 % (at most 1.6), 9.18 mV at u_part5 (660.528, 307.773)

Shift hold and the record port passed at every corner. What failed::

  fail setup/func/SS: -0.046496 ns, u_part5/rec_tlast to u_rec_merge.gen_fifo[5].records[3]; 15 ends
  fail hold/func/FF: -0.004563 ns, u_col_dist.gen_stage[2].main[39] to u_part2/col_tdata[28]; 3 ends
  fail slew/func/SS: u_part4/col_tdata[100] 0.234 ns (at most 0.2268), 2 pins

Sign-off saw u_part5's clock pin at 316.5 ps, 38 ps later than the flow did,
most of it on the spine's riser over the lower partition, which the flow's
extraction priced on its wide rule. bev_pool-final-10 and -11 dropped the
rule, gave hold into the partitions a 12 ps margin in the ECO, and repaired
setup again after the hold buffers.

bev_pool-signoff-full-5 (layout bev_pool-final-11), stopped after slack
---------------------------------------------------------------------------

The partitions' pins then lined up, but paths on long wires still read about
40 ps slower than in the flow::

  fail setup/func/SS: -0.040131 ns, u_part3/rec_tvalid to u_rec_merge.gen_fifo[3].ready; 27 ends
  fail slew/func/SS: u_part4/col_tdata[240] 0.2533 ns (at most 0.2268), 4 pins

The other ends were scan_in[8] into u_part5 (-37.3 ps) and FIFO 5 into the
last stage's arbitration (-34.4 ps). The flow's own timing of the same
layout read the slew at those pins at 0.139 ns. We stopped the run, since the
rest repeated full-4's layout checks, and gave the ECO a 25% late margin on
data net delays for its repairs and a buffer beside each upper partition pin
whose driver stands more than 100 um away (bev_pool-final-13).

==================================  ==========  ==========  ==========
Figure                              full-3      full-4      full-5
==================================  ==========  ==========  ==========
Setup at SS (ps)                    -104.9      -46.5       -40.1
Hold at FF (ps)                     +4.1        -4.6        met
Shift hold at SS / FF (ps)          -141.9      met         met
IR drop VDD / VSS (%)               7.59/6.21   1.26/1.31   not run
Slew over the limit (pins)          0           2           4
==================================  ==========  ==========  ==========

bev_pool-signoff-full-7 (layout bev_pool-final-14)
--------------------------------------------------

29 checks pass, slack alone fails::

  fail setup/func/SS: -0.024855 ns, u_part5/col_free to u_col_dist.free_local[5]; 15 of 38320 endpoints miss, by 0.1728 ns in all
  pass drop/VDD: 1.2576 %, 8.8 mV at u_part3
  pass drop/VSS: 1.3117 %, 9.18 mV at u_part5

Hold is met at every corner in both modes (+1.1 ps worst), the slew at the
upper pins is within its limit, and drc, lvs, routing, clocks, gatesim and
the partition's level pass. The run was made with ``--record``, so
``runs/signoff.csv`` holds its figures. The excerpts in ``runs/reports``
(``make reports`` at commit 8d838af, whose layout scripts equal 01ce00b's)
come from this run, the partition's run partition-signoff-full-6, the shift
IR runs bev_pool-shift-ir-3 and partition-shift-ir-1, edge-offsets-4 and
the BIST runs of final-sims-3; the fault run there is on the synthesized
netlists.

==================================  ==========  ==========  ==========  ==========
Figure                              full-4      full-5      full-6      full-7
==================================  ==========  ==========  ==========  ==========
Setup at SS (ps)                    -46.5       -40.1       -65.4       -24.9
Ends below zero                     15          27          19          15
Slew over the limit (pins)          2           4           0           0
==================================  ==========  ==========  ==========  ==========
