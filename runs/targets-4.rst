Targets check on the signed-off layouts (targets-4)
===================================================

``make targets`` on the partition of partition-signoff-full-6 and the top of
bev_pool-final-23 (commit 0d1e4b0). The one FAIL line is the check's own
run on a copy of the partition with a wire added on M7, which must fail and
did. Every target of both levels passed. Output::

  FAIL  signal-layers          highest M7 over 60926 routed nets, limit M1 to M6 (shapes: M1 347160, M2 824908, M3 553262, M4 251895, M5 207100, M6 57693, M7 1)
  PASS  cell-classes           54205 logic, 3639 tap, 73886 fill and decap, 13 macro instances, none unclassified
  PASS  slvt-logic             17.01% (9221 of 54205), limit at most 32%
  PASS  slvt-all               14.58% (19210 of 131730), limit at most 32%
  PASS  utilization            69.13% = (7996.1 cells with taps + 19034.4 macros) / 39099.6 core um2, limit at least 66% (a floor, since the die may be no larger than 66% gives)
  PASS  signal-layers          highest M6 over 60926 routed nets, limit M1 to M6 (shapes: M1 347160, M2 824908, M3 553263, M4 251895, M5 207100, M6 57693)
  PASS  pin-layers             highest M5, limit M1 to M6 (shapes: M5 641)
  PASS  supply-layers          highest M6, limit M6 (shapes: M1 2606, M2 16950, M3 43032, M4 38156, M5 26850, M6 3000)
  TARGETS PASS
  PASS  cell-classes           77259 logic, 4398 tap, 204309 fill and decap, 6 macro instances, none unclassified
  PASS  slvt-logic             17.24% (13318 of 77259), limit at most 32%
  PASS  slvt-all               14.91% (42628 of 285966), limit at most 32%
  NOTE  utilization            82.35% = (12469.7 cells with taps + 245223.9 macros) / 312918.3 core um2, no limit (the specification sets it for the partitions)
  PASS  channels               widest 9.990 um of 7, limit at most 10 um
  PASS  signal-layers          highest M7 over 79556 routed nets, limit M1 to M7 (shapes: M1 436270, M2 1279247, M3 957612, M4 551262, M5 363229, M6 188193, M7 67499)
  PASS  pin-layers             highest M6, limit M1 to M7 (shapes: M4 276, M5 130, M6 275)
  PASS  supply-layers          highest M9, limit M9 (shapes: M1 498, M2 37101, M3 109809, M4 73206, M5 42150, M6 43089, M7 74747, M8 52746, M9 17688)
  PASS  supply-mesh            VDD and VSS both on M8 and M9, required
  TARGETS PASS
