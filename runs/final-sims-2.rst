Simulation checks on the signed-off partition and the routed top (final-sims-2)
===============================================================================

The same checks as final-sims-1 on the final netlists of partition-ir-1
(``bev_partition.v``, sha256 ``cb94515c62ef5c75...``) and bev_pool-final-5
(``bev_pool.v``, sha256 ``cbf1243c3a1726f2...``), whose scan segments and
port buffers changed. Every check passed::

  SCAN SHIFT PARTITION PASS     8 chains of 1,097 or 1,098 flops, 2.5 s
  SCAN SHIFT POOL PASS          16 chains of 4,389 to 4,393 flops, 20.4 s
  BIST GATES PASS               four-state 5.1 s, random start 259.0 s
  RESET XPROP PASS              gates: four-state 8.7 s, random start 249.7 s
  RESET XPROP PASS              RTL: 9 runs, 4.5 s

The broken-chain fault of final-sims-1 was not run again. The scan check
still covers shift alone, without timing or capture cycles; hold at the
crossings between stagger groups is judged by the shift mode of sign-off and
by flat timing (run flat-timing-2).
