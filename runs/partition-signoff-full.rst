Camera partition, whole sign-off runs (partition-signoff-full-1 to -3)
======================================================================

We ran the whole sign-off of the routed partition three times, each on a
snapshot of ``build/bev_partition`` (``-D build=SNAPSHOT``), one run at a
time. Each took 18 to 19 minutes on the whole machine and up to 27 GB.

The first run (partition-signoff-full-1) failed equiv, rtl and gatesim on
``u_part_regs.cfg_rdata[0]`` and ``[4]``, the DRAINED and RECEIVING bits of
STATUS. The final netlist came from a build before the RTL fix that counts
only stored records as being received, and the synthesized netlist and the
bench from after it. Nothing was wrong with the flow: we rebuilt and ran again.

The second run (partition-signoff-full-2, recorded in ``runs/signoff.csv``)
passed 27 checks and failed one::

  FAIL  ir           1 of 2 items passed, 1018 s
          fail drop/VSS: 0.804 % (at most 0.8), 5.63 mV at clkbuf_leaf_2_clk (49.95, 76.68)
  PASS  slack        36 of 36 items passed
  PASS  mutants      2 of 2 items passed
  PASS  drc          3 of 3 items passed
  SIGNOFF FAIL bev_partition (not signed off): 27 passed; failed: ir

The first run, on an earlier route of the same floorplan, had read 0.794%
and passed, so the limit sits right at the grid's capacity. The drop sits in
the MAC band, where the M1 and M2 rails carry the lane
current up to 2.7 um to the nearest M5 strap. For the third run
(partition-signoff-full-3) we set the M5 and M6 strap pitch from 5.4 to
4.32 um, which shortens that reach to 2.2 um. The rebuilt partition routed
clean, but the new placement left one input pin's hold path short::

  FAIL  slack        34 of 36 items passed, 186 s
          fail hold/func/FF: -0.000899 ns (at least 0), col_tdata[12] to u_col_in.beat_data[12]$_DFF_P_/D

A hold margin of 10 ps in place of 6 then read -5.1 ps of hold in the flow's
own final report, so we stopped there and went back to the build of the
second run, which the flow rebuilds byte for byte. The VSS drop stays open in
``signoff/pending``; its IR result after the pitch change was not reached.

========================  ========  =======  ===========  ====================
Run                       setup SS  hold FF  VSS drop     verdict
========================  ========  =======  ===========  ====================
partition-signoff-full-1  +19.9 ps  +4.2 ps  0.794%       FAIL (stale netlist)
partition-signoff-full-2  +17.4 ps  +6.2 ps  0.804%       FAIL (ir)
partition-signoff-full-3  not read  -0.9 ps  not reached  FAIL (slack)
========================  ========  =======  ===========  ====================

Runs on the new grid (partition-signoff-full-4 and -5)
------------------------------------------------------

With the straps at row ends beside macros (run partition-ir-1) the whole
sign-off passed on its first run (partition-signoff-full-4, on a snapshot
outside the project). The top's levels check reads the partition's own run
only on files inside the project, and the bench had gained the coverage work
since, so we ran it again on a snapshot under ``build/`` that the top's run
shares (partition-signoff-full-5, 16 min 39 s, 8.3 GB at most)::

  PASS  ir           2 of 2 items passed, 907 s
  PASS  faults       1 of 1 items passed, 82 s
  SIGNOFF PASS bev_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, record

Between the two runs a new check of the bench's shift run, that test mode
keeps the angle tables through BIST, failed gate-level simulation: it read
the tables after the scan shift, which scrambles every flop, and leaving test
mode then wrote the macros before the reset had acted. The bench now reads
the tables before the shift; scan shift leaves the macros undefined, as BIST
does.

========================  ========  =======  ==========  ==========  =============
Run                       setup SS  hold FF  VSS drop    VDD drop    verdict
========================  ========  =======  ==========  ==========  =============
partition-signoff-full-4  +21.8 ps  +7.0 ps  0.396%      0.429%      PASS
partition-signoff-full-5  +21.8 ps  +7.0 ps  below VDD   0.429%      PASS
========================  ========  =======  ==========  ==========  =============

Power on the bench's workload is 88.2 mW, of which 67.3 mW is the macros'
figure from the specification. Shift hold is +7.0 ps at FF and shift setup
+1.74 ns at SS.
