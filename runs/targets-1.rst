Targets outside sign-off, first run (targets-1)
===============================================

``make targets`` measures the targets that the sign-off command does not:
the SLVT share and utilization of each level, the channels between the
partitions at the top, and the layers that each level's wiring uses. The
script (``checks/targets.tcl``) runs in OpenROAD on a level's DEF and prints
every figure with its limit and PASS or FAIL. It exits 1 on any FAIL, on a
missing input, and on an empty section (no standard cells, no rows, no routed
signal wiring, no supply wiring, not six placed partitions).

Readings
--------

The specification gives 66% utilization in each partition as set by die
cost, so we read it as a floor: the die may be no larger than 66% gives, and
utilization must be at least 66%. Utilization counts standard cells with
taps, plus macros, over the core. Fill and decap cells are both SPACER cells
in the kit and are both placed by the fill step, so both are left out. The
specification sets no utilization for the top, which is printed as a note.

The SLVT share is judged both ways, since the specification does not say
whether physical cells count: over logic cells alone, and over every
standard cell with taps, fill and decap. Macros and the partition instances
are not standard cells and count in neither.

Layers are read from the routed wiring, regular and special. A via counts on
both of its metal layers. Signal wiring, signal pins and special nets other
than supply must stay on M1 to M6 in the partition and M1 to M7 at the top.
Supply stays on M1 to M6 in the partition, and at the top it may reach M9 and
both VDD and VSS must stand on M8 and M9.

Results
-------

The partition was checked on its final DEF. The top's final DEF does not
exist yet, so ``make targets`` fails on it as a missing input, and the top
was checked on a copy of its placed DEF (``TARGETS_POOL_DEF``), where the
signal layers fail because nothing is routed. Lines from the partition's
log, the top's placed copy and the top's final run::

  PASS  utilization            69.08% = (7975.5 cells with taps + 19034.4 macros) / 39099.6 core um2, limit at least 66% ...
  PASS  channels               widest 9.990 um of 7, limit at most 10 um
  FAIL  signal-layers          no routed signal wiring in the DEF
  FAIL  inputs                 missing: build/bev_pool/final/bev_pool.def

===================  =======================  ======================  ======
Figure               Partition (final DEF)    Top (placed DEF)        Limit
===================  =======================  ======================  ======
SLVT, logic cells    13.96% (7,598/54,422)    22.11% (10,382/46,950)  32%
SLVT, all std cells  11.96% (15,827/132,340)  20.22% (10,382/51,348)  32%
Utilization          69.08%                   81.45% (note only)      >= 66%
Widest channel       n/a                      9.990 um (of 7)         10 um
Signal layers        M1 to M6                 not routed (FAIL)       M6, M7
Signal pins          M5                       M4 to M6                M6, M7
Supply layers        M1 to M6                 M1 to M9                M6, M9
Supply on M8 and M9  n/a                      VDD and VSS             both
===================  =======================  ======================  ======

The partition passes every target. The channels between columns are
9.936 um and those between the rows 9.990 um. The partition check took 26 s
and 370 MB on one thread, the top's 7 s.

Bad inputs
----------

``make targets`` first runs the check on a copy of the partition's DEF
whose first routed signal wire is moved from its layer to M7, and stops
unless the check fails there on the signal layers. It did::

  FAIL  signal-layers          highest M7 over 61126 routed nets, limit M1 to M6 (... M6 55706, M7 1)

A copy of the top's placed DEF with ``u_part2`` moved 2 um east failed on
its channels (``u_part1/u_part2 11.936``, widest 11.936 um). A copy naming
a cell that no LEF holds stopped the DEF reader, and the check exited 1.
These two cases were run by hand and are not part of the target.

Not checked
-----------

The top's signal layers, and every top figure on the final layout, wait for
the top's final DEF, and ``make targets`` fails until it exists. The
target reads the DEFs as they stand and does not build them. The channel
widths are measured between the partitions' outlines, without their halos.
The six partitions are one hardened block, so the partition's figures stand
for each of them.
