CI's time (runs ci-f84ee16, ci-bf3e08c, ci-7c8cc91 and ci-301a872)
====================================================================

CI runs ``make ci`` on a clean clone with an empty ``build/``: the source
checks beside the layout of both levels of release 1.0, ECO 1 on the top,
and the checks of the routed levels. On an idle clean clone of ``f84ee16``
it took 36 min 12 s against the half hour it aims at, where release 1.0's
idle runs had taken 28 min 28 s and 30 min 51 s.

Where the minutes went
----------------------

The step times come from the build folder's file times (each stage's stamp
is written as the stage starts). Against 1.0's idle run of ``0b08be0``:

========================================  ===========  ===========  ======
Step                                      ``0b08be0``  ``f84ee16``  Change
========================================  ===========  ===========  ======
Partition to timing views                 2.0          2.4          +0.4
Top to placement                          2.2          2.5          +0.3
Top tree, global and detailed routing     4.4          6.0          +1.6
Top routed ECO                            14.0         16.6         +2.6
Top final stage                           2.0          2.1          +0.1
ECO 1: synthesis, edit and final stage    none         2.7          +2.7
Checks of the routed levels               4.4          3.9          -0.5
In all (minutes)                          28.5         36.2         +7.7
========================================  ===========  ===========  ======

ECO 1 added its 2.7 minutes in series, after release 1.0's final stage. The
other 5 minutes come from two causes:

* The routed ECO has the same inputs and gives the same database as in 1.0,
  and it ran alone, yet it took 16.6 minutes against 14.0 and 15.5 in 1.0's
  two idle runs. The machine's speed varies from run to run by that much.
* The source checks grew with ECO 1 (its design check and bench, the
  coverage of the patched top and two sets of 16 power-on runs) and run
  beside the top's tree and routing, which took 1.6 minutes longer.

The longest path also held work that repeats or that nothing after it
needs:

* The ECO extracted its first database three times (func timing, shift
  timing and the clock step), writing the same SPEF each time apart from its
  date, and its last database twice. Each extraction takes 1.2 to 1.4
  minutes.
* The ECO's timing after the last round (2.6 minutes) is a report, and the
  final stage does not read it.
* ECO 1's edit reads release 1.0's final database, but waited for its GDS
  merge, parasitics and final timing (1.8 minutes).
* The checks of ECO 1's netlists need only the netlist, but waited for its
  parasitics and final timing (1.3 minutes). Two of them, the BIST and reset
  checks from a random start, take 3.3 and 3.6 minutes on one thread each
  and end CI.
* ECO 1's synthesis (0.4 minutes) waited for release 1.0's final stage,
  though it needs only the partition's views and the patched RTL.

What changed
------------

Commits ``bf3e08c`` and ``7c8cc91`` change only where a session takes its
SPEF and the order in which make runs the steps. No stage's settings or
thread count changed.

* Each routed database of the ECO is extracted once. The func timing before
  the ECO extracts the first; the shift timing and the clock step read that
  SPEF, side by side. After the ECO the shift timing reads the func timing's.
* The timing after the ECO is its own target, beside the final stage.
  ``eco-pool`` and ``final-pool`` still build it.
* Each top's final stage writes its netlist first and its GDS, parasitics,
  timing and DEF after, so that ECO 1 starts from 1.0's final database and
  ECO 1's netlist checks start while its parasitics are extracted.
* In CI, ECO 1's synthesis, the checks of the placed levels and of the
  partition, and the mutant proofs run beside the top's tree, routing and
  ECO at low priority (``nice``). Every make that runs beside another takes
  the build as it stands (``CHECKS_ON_BUILT=1``), so that no two makes check
  the same stage stamps.

The layouts are unchanged. On the clean clones of ``bf3e08c`` and
``301a872`` the final DEFs of the partition, of release 1.0's top and of the
top after ECO 1 are the same as those of the release runs release-1.1-3 and
release-1.2, byte for byte apart from their date lines, and so are the
tops' final SPEFs, the ECO's timing report and, with their date fields set
aside, the three GDS files.

Results
-------

An idle clean clone of ``301a872``, with an empty ``HOME`` and nothing else
running, passed ``.ci/run`` in 1,510 s (25 min 10 s). Minutes by step, read
the same way as above:

========================================  ===========  ===========
Step                                      ``f84ee16``  ``301a872``
========================================  ===========  ===========
Partition to timing views                 2.4          2.4
Top to placement                          2.5          2.3
Top tree, global and detailed routing     6.0          5.9
Top routed ECO                            16.6         9.6
1.0's final netlist                       2.1          0.2
ECO 1 to its final netlist                2.7          1.1
ECO 1's parasitics and final timing       (above)      1.2
Checks after the last build step          3.9          2.4
In all (minutes)                          36.2         25.2
========================================  ===========  ===========

In the ECO the steps before the clock step's edits now take 1.8 minutes
(4.8 before), and the timing after the last round runs beside ECO 1. Its
three repair rounds took 7.3 minutes against 8.5, on the same work, which is
the machine's own spread. CI now ends with the two gate-level runs from a
random start (3.4 minutes from ECO 1's netlist), and flat timing ends at the
same time. The mutant proofs (13 minutes, two at a time) and the other
checks beside the top's tree finished before the ECO did, so they add
nothing to the time.

Two clean clones ran CI beside the release run, where the times mean little:
``bf3e08c`` passed in 2,346 s, and ``7c8cc91`` failed after 2,550 s because
partition mutant 11's proof ran past its limit of 600 s on the loaded
machine. The limit is now 900 s (``ead836b``); a time-out still fails.

What was not checked
--------------------

* One idle measurement was made after the change. 1.0's two idle runs
  differed by 8%, and this one lies 4.8 minutes under the half hour.
* CI's time beside other work is not bounded: on a loaded machine the proofs
  can reach their limit and fail, as on ``7c8cc91``.
* The step times come from file times, which mark when a stage started, not
  the work inside it.
