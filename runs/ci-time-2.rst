CI with the speed grade (ci-fc9567a)
====================================

From this commit on, CI builds the 1.5 GHz speed grade instead of release
1.2. Release 1.2's layouts are held by the lists of the files that their
build reads (``make release-inputs-check``). The speed grade's flow runs at
full size through detailed routing at both levels, with the floorplan check,
the early sign-off and the equivalence of the routed partition and top.

``.ci/run`` ran on an idle clean clone of ``fc9567a`` with an empty HOME and
passed in 904 s (15 min 4 s). The first run, on ``ecbf35c``, failed after
917 s at its last step: with ``CHECKS_ON_BUILT=1`` the routed top's
equivalence dropped the rule that writes its netlist from the routed
database, and reported the netlist missing. The step now runs alone without
it, in 13 s.

Minutes from the first stamp, from the build folder's dates:

==============================================  =======
Step done                                       Minutes
==============================================  =======
Partition synthesized                           0.4
Partition placed                                0.9
Partition routed, final DEF, views              2.1
Top synthesized                                 2.3
Top placed                                      3.2
Top's tree and shift hold step                  5.5
Top's global route                              7.5
Top's detailed route and filler                 8.4
Routed top's equivalence, after the proofs      14.9
==============================================  =======

The longest path is now release 1.2's mutant proofs, which run beside the
top's tree and routing at low priority, two at a time, and take up to 6
minutes each. The source checks (every configuration's lock, design and bench
checks, release 1.2's mutants and coverage, the power-on checks, the input
lists and the speed grade's own checks) run beside the layout.

The partition's final DEF and the top's placement are the same as those of
the development build of the same files (runs partition_1500-trial-7 and
bev_pool_1500-trial-4), apart from dates.

Not measured: CI on a loaded machine, and with the speed grade's routed ECO
and final stage, which CI leaves out until the speed grade routes clean.
