Routed slack and router checks in CI with the speed grade (ci-slack-1)
======================================================================

When CI moved to the speed grade (``ecbf35c``) its last step went with
release 1.2's layouts, and with it the routed slack check and the check of
the router's violations. CI still routed the speed grade's partition and top,
but it read neither their timing nor the router's report, and
``signoff/pending`` was empty. A change that made the routed top worse, or
left a router violation in either level, would have passed.

Which report CI reads
---------------------

The partition runs to its final stage in CI, so its check reads the flow's
final report as before: propagated clocks on the router's own extraction of
the routed partition, func only, worst of SS and FF.

The top is routed only up to its filler cells in CI. Its ECO took 22 minutes
in bev_pool_1500-trial-4 and CI already takes about 15, so the ECO and final
stage stay out, and no timing of the routed top existed in CI. We now run the
ECO's own timing script on the routed database (``make
1500-routed-timing-pool``). It extracts the wires with OpenROAD as sign-off
does, sets the clocks propagated and reports setup and hold in func and shift
at SS, TT and FF, with the count of failing ends. It is the timing that the
ECO itself runs on that database before it edits anything. On this clone the
step took 110 s, most of it extraction, and it runs beside the mutant proofs,
which stay the longest path.

What the checks do
------------------

``checks/stage_slack.sh`` reads either report and needs every mode, check and
corner of the top's in it. A pending row gives its figure first, and for the
top also its failing ends. A measured figure below the listed one, or more
ends than listed, fails. A figure that is met while still listed fails, as
before, and one that is better than its row passes as open and says so. The
figures are compared at the 0.1 ps that the report and the rows carry, with
no other tolerance, because the flow is pinned and repeats exactly. The
partition gave the same +10.6/+1.8 ps and 8,913.4 um2 as partition_1500-trial-7
from the same files. ``checks/route_drc.sh`` now reads every line of the
router's report and fails on one it cannot read, and a row gives its count
of violations.

``make 1500-routed-checks-fault`` (``checks/routed_fault.sh``) runs both
checks on copies of the real reports, and CI runs it after the checks. Each
case must print its line, and the bad ones must fail::

    worse_than_measured: FAIL  routed-setup-func-SS-bev_pool_1500 -41.6 ps, 1 ends, worse than the listed -41.5 ps
    worse_than_listed: FAIL  routed-setup-func-SS-bev_pool_1500 -10.1 ps, 5 ends, worse than the listed -10.0 ps
    more_ends: FAIL  routed-setup-func-SS-bev_pool_1500 -10.0 ps, 6 ends, more ends than the listed 5
    met_but_listed: FAIL  routed-setup-func-SS-bev_pool_1500 0.1 ps, 0 ends is met but still listed in build/checks_1500/routed_fault/pending
    as_listed: OPEN  routed-setup-func-SS-bev_pool_1500 -10.0 ps, 5 ends (listed in build/checks_1500/routed_fault/pending)
    no_shift_hold_ff: FAIL  bev_pool_1500: 0 lines for shift hold at FF in build/checks_1500/routed_fault/no_shift_hold_ff.rpt
    partition_worse: FAIL  routed-setup-bev_partition_1500 -0.1 ps, not listed in signoff/pending
    partition_met_but_listed: FAIL  routed-setup-bev_partition_1500 5.0 ps is met but still listed in build/checks_1500/routed_fault/pending
    router_one_more: FAIL  routed-drc-bev_pool_1500 2 violations, more than the listed 1

The figures
-----------

We ran CI's layout steps on a clone of ``d53e833``, whose top has the
mended BIST status modules: partition_1500-ci-1 and bev_pool_1500-ci-1. The
top placed at -5.4 ps with ideal clocks. Its routed timing report reads::

    routed  func   setup slow    worst   -41.5 ps, 167 ends below 0
    routed  func   hold  fast    worst    -4.5 ps, 4 ends below 0
    routed  shift  hold  slow    worst  -100.6 ps, 49 ends below 0
    routed  shift  hold  typical worst   -72.7 ps, 89 ends below 0
    routed  shift  hold  fast    worst   -64.9 ps, 105 ends below 0

Each miss now stands in ``signoff/pending`` with its figure and cause, and CI
prints it as open (figures of partition_1500-ci-1 and bev_pool_1500-ci-1):

=======================  =====================  ====================  ==============
Figure                   CI before (fc9567a)    Measured              CI now
=======================  =====================  ====================  ==============
Partition setup, func    not read               +10.6 ps              passes
Partition hold, func     not read               +1.8 ps               passes
Partition router         not read               0 violations          passes
Top setup, func SS       not read               -41.5 ps, 167 ends    listed, open
Top hold, func FF        not read               -4.5 ps, 4 ends       listed, open
Top hold, shift SS       not read               -100.6 ps, 49 ends    listed, open
Top hold, shift TT       not read               -72.7 ps, 89 ends     listed, open
Top hold, shift FF       not read               -64.9 ps, 105 ends    listed, open
Top router               not read               1 violation           listed, open
Top, other 7 figures     not read               +8.7 to +601.1 ps     pass
=======================  =====================  ====================  ==============

The setup misses are the record port's as in the trial: 162 ends from
``m_rec_tready`` into the record port slice, whose flops are clocked 71.0 ps
ahead of the register from which the port budgets count, and 5 ends from
``u_part5``'s ``rec_tvalid`` into merge FIFO 5 (-37.3 ps). The func hold
misses are ``u_part0``'s column pins. In shift the misses are the APB
bridge's pclk registers, which take data from clk's registers while pclk's
registers clock 140.4 ps later at SS, and the chain inputs into ``u_part2``
and ``u_part5``. The ECO works on such ends (the rows give what it left in
bev_pool_1500-trial-4), and CI does not run it. The router left one
violation on M7 where the riser of group 0's clock spine crosses
``u_part0``, a wide-rule wire in a place where the router finds more nets
than tracks. The trial records give no count of the router's violations
before the ECO, so it is not known whether earlier layouts of the top had it.

CI's time
---------

``.ci/run`` ran whole on a clean clone of ``1228b90`` with an empty
``build/`` (run ci-1228b90), while other runs loaded the machine: the
1-minute load average over the run was 22.6 on 15 cores (2.2 to 43.3,
sampled every 30 s, CI's own work included). It failed after 2,027 s (33 min
47 s), on two faults that this change does not touch:

* The check of the design lists failed: ``designs/bev_partition_1500.json``
  reads ``rtl/bev_mbist_ctrl.sv`` and ``rtl/bev_tap.sv``, whose speed-grade
  versions ``d53e833`` put into ``rtl_1500/``. It fails the same way on
  ``d53e833``, whose design lists and sources are those of ``1228b90``.
* Mutant 11's proof and its fault run reached their 900 s limit under the
  load, as the release notes warn that they can.

The routed top's equivalence, CI's last step, did not start once the mutant
proofs had failed. Run alone afterwards on the same build it passed in 19 s.
The slack and router checks and their fault runs passed, with every figure
and the router's one violation as in bev_pool_1500-ci-1 and
partition_1500-ci-1, so the pinned flow repeated them exactly.

Minutes from the start, from the build folder's dates:

==============================================  =======
Step done                                       Minutes
==============================================  =======
Partition synthesized                           0.5
Partition placed                                1.3
Partition routed, final DEF, views              3.5
Top synthesized                                 4.5
Top placed                                      6.5
Top's tree and shift hold step                  12.3
Top's global route                              16.2
Top's detailed route and filler                 17.9
Top's routed timing                             20.4
Slack and router checks with their fault runs   20.5
End, after the mutant proofs' time-outs         33.8
==============================================  =======

Every layout step took about twice its idle time (ci-fc9567a). The routed
timing took 2.5 minutes here and 110 s on a lighter load, and it ends before
the mutant proofs, which stay the longest path. CI has not been timed on an
idle machine with this change, and under this load it ran past its half hour.

Not gated by CI
---------------

* The top after its ECO and its final stage, which sign-off takes: CI's top
  figures are those before the ECO, on OpenROAD's extraction, and the ECO's
  own router report is not read.
* The partition in shift, since its final report times func only, and the
  partition on sign-off's extraction (its whole sign-off read +15.3/+5.9 ps,
  partition_1500-record-1).
* Sign-off's slack and electrical checks, flat timing, edge offsets, the
  targets, the netlist simulations, and mutants and coverage of the speed
  grade, none of which CI runs.
