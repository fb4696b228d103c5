Engine top to detailed routing and GDS (bev_pool-grt-8 to -final-5)
===================================================================

Global route of bev_pool-grt-7 missed setup by 100.9 ps at the gate enable of
the merge's output register, which takes ``m_rec_tready`` 400 ps into the
cycle and must meet the gate's clock, some 200 ps earlier than the registers
behind it. The shift clock spread over every register was 243 ps at SS. We
tried four forms of the port stage before routing (runs bev_pool-grt-8 to
-12, each from synthesis on the same floorplan):

=========  ===============================================  ==========  =============  ============
Run        Port stage                                       grt WNS     grt TNS        SS spread
=========  ===============================================  ==========  =============  ============
grt-7      one gate, enable from ``m_rec_tready``           -100.9 ps   -0.25 ns       242.9 ps
grt-8      one gate without the port, hold mux at D         -76.7 ps    -23.4 ns       270.3 ps
grt-9      no gate, hold mux, inverter delay pairs          -103.9 ps   -27.2 ns       220.6 ps
grt-11     no gate, next value chosen by ``m_rec_tready``   -124.9 ps   -39.6 ns       248.6 ps
grt-12     eight gated slices of about 35 flops             -79.4 ps    -14.0 ns       258.9 ps
=========  ===============================================  ==========  =============  ============

Without a gate the output register hangs on the ungated part of the tree,
which the port budgets see as early: they count from a reference register
near the mean arrival, which the 13,000 gated FIFO flops pull late. The
input port path also loses about 74 ps to the 5% derates on the reference's
latency and the capture's, since the two share no credited path. In grt-11
synthesis folded the mux that we had put last back into the logic. We kept
the eight slices (grt-12): each gate drives its flops with no tree of its own
below it, so its clock comes later than that of one gate for all 274 flops.

The clock padding changed as well. A BUFx4 delays the falling edge 29.3 ps
and the rising one 25.0 ps at SS, and the 30 buffers in front of pclk's
registers put their falling shift edge 124 ps behind their rising one.
Pairs of equal inverters take both edges through one rising and one falling
output (grt-9: spread 270.3 to 220.6 ps). Routing the clock nets on M4 to M7
only (grt-10) changed no figure at all and was dropped.

The equivalence check of the top found that the scan reorder after the tree
had moved the input of a buffer that also fed functional logic, so two bits
of the merge's output read the wrong FIFO bit from the clock tree on. The
reorder now stops at the first net that serves more than the scan path, and
the top proves equal to its RTL again.

Routing and the first sign-off
------------------------------

The router closed the top in 26 s with no violations (bev_pool-route-1). The
final report stopped at the M8 and M9 mesh, which the platform gives no
resistance; a step before it sets the extraction rules' values. The first
whole sign-off of the top (bev_pool-signoff-full-1, on the route of the
previous partition views) was killed for memory while other builds and
sign-off runs shared the machine, after its first dozen checks; it showed 107 unlisted clock
crossings, now listed with their schemes.

The second (bev_pool-signoff-full-2, on bev_pool-final-4) passed 26 checks
and failed four::

  fail setup/func/SS: -0.076969 ns, m_rec_tready to ...gen_main_slice[2].u_main_gate.u_icg/ENA; 210 of 37214 endpoints miss
  fail hold/shift/SS: -0.52817 ns, scan_in[4] to u_part2/scan_in[4]; 88 of 37202 endpoints miss
  fail slew/func/TT: 61.346 ps (at most 60), u_rec_merge.gen_fifo[5].gen_entry[2].entry[14]$_DFF_P_/CLK
  fail port_buffers: 2 ports meet logic with no buffer or pad between: s_col_tdata[230], s_col_tdata[78]
  fail bev_partition: no run of its own has judged this GDS

The chain inputs enter group 2, whose registers all lie inside the
partitions, so the shift SDC had no register of the top to count them from
and counted from the ideal clock, some 400 ps before the partitions' clk
pins. Hold repair after the tree had added that delay in a step of its own,
but the functional repair took it out again, since in func the same wires
have a 100 ps budget. The chain inputs now count from u_part2's clk pin, so
both modes can be met on one wire. Repair had taken out two port buffers at
the column port; placement repair now keeps every port buffer and adds any
that is missing. The tree aims at 65 ps of slew at SS instead of 70. The
levels check needs the partition's own run on the same files, inside the
project, so both levels now run on one snapshot under ``build/``.

====================  ==========  ==========  ========  ==========
Run                   setup WNS   setup TNS   hold      router DRC
====================  ==========  ==========  ========  ==========
bev_pool-route-1      -100.7 ps   -5.58 ns    -5.1 ps   0
bev_pool-final-4      -88.5 ps    -1.41 ns    +7.8 ps   0
bev_pool-final-5      -111.5 ps   -1.69 ns    +4.3 ps   0
====================  ==========  ==========  ========  ==========

Figures are the flow's final report at SS (setup) and both corners (hold),
with the routed parasitics. The global route of bev_pool-final-5 ended with
65 gcell edges over their adjusted capacity, all with free tracks, and the
detailed route with none. bev_pool-final-5 has 79,621
standard cells and taps (12,107 um2) and the six partitions.
