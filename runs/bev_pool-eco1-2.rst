ECO 1 with two hold buffers off flat timing's missing paths (bev_pool-eco1-2)
==============================================================================

The first build of ECO 1 (``runs/bev_pool-eco1-1.rst``) passed the top's
sign-off, but flat timing of the whole engine missed setup at SS (run
flat-timing-12), on paths that do not pass through the bridge. This record
is of the cause, the trial that closed it, and the ECO that now carries the
repair. Every run here is on the development build.

The miss
--------

Flat timing at SS in func found 17 endpoints with negative slack, -25.6 ps
in total: 16 port registers behind ``m_rec_tready`` (``u_rec_merge.port_beat``,
-2.9 ps to -0.3 ps) and ``scan_in[10]`` into ``u_part5``'s column input
(-1.7 ps). Release 1.0's top read +1.5 ps and +2.8 ps on the same paths
(flat-timing-11).

The port budgets count from a reference register that the SDC's procedure
picks as the one nearest the mean clock arrival over every register, and in
flat timing that mean takes in all six partitions' registers. The ECO's two
clock sinks moved the pick from a register of ``u_part3`` to one of
``u_part1``. The input delay then starts from that register's late clock
arrival (559.6 ps at SS), while the port register captures on its early
arrival (442.6 ps): the two paths share only the clock port and the root
buffer, so nothing of the gap is credited back. The data path itself is
1.0's: 187.8 ps from the port through its input buffer, two AND-OR gates,
three repeaters, a hold buffer (``hold135685``, 18.2 ps) and the register's
input gate.

A what-if in the flat timer, outside the project's scripts, gave the two
AND-OR gates the next drive strength. The worst path got worse, since the
larger gates load the port's input buffer more. No run of it is kept, and it
was not taken further.

Choosing the buffers
--------------------

Both missing paths carry hold buffers from release 1.0's hold repair.
``make flat-through`` reads the worst setup and hold slack through named
cells in the engine flat. On release 1.0's top, where the ECO leaves those
paths as they are (run flat-through-1):

==============  ========  ==============  ===============  =================
Cell            Case      Setup through   Hold through     Cell delay on the
                                                           hold path
==============  ========  ==============  ===============  =================
``hold135685``  func SS   +1.50 ps        +48.37 ps
``hold135685``  func FF                   +24.96 ps        9.8 ps
``hold135685``  shift FF                  +26.35 ps        9.8 ps
``hold166196``  func SS   +2.77 ps        +347.89 ps
``hold166196``  func FF                   +168.65 ps       16.5 ps
``hold166196``  shift FF                  +180.54 ps       16.5 ps
==============  ========  ==============  ===============  =================

Each buffer's hold margin at FF is larger than its own delay there by at
least 15 ps, so taking it out leaves hold met, and its whole delay at SS
returns to setup. ``hold135685`` drives the branch to every port register
that missed; ``hold166196`` is the last of three top-level hold buffers on
``scan_in[10]``.

Trial
-----

A trial stage (commit ``eca2337``, ``make eco1-flat-trial``) took both
buffers out of the first build's routed database, moved each buffer's load
onto its input net and routed the two nets. The top's timing with sign-off's
extraction read setup +14.8 ps and hold +7.9 ps (the first build:
+10.9 ps and +12.0 ps). Flat timing on it (flat-timing-13) passed every
case: func SS setup +1.0 ps, func FF hold +6.0 ps, shift SS setup
+599.6 ps, shift FF hold +6.0 ps.

The ECO with the repair
-----------------------

``eco/eco1.tcl`` now takes the two buffers out in the same session as the
bridge's edits (commit ``aa369b6``), and the router routes their nets with
the ECO's others. The frozen table lists both, and the goals are unchanged.
The rebuilt ECO (bev_pool-eco1-2):

=====================================  ======================  ======================
Figure                                 First build             With the repair
                                       (bev_pool-eco1-1)       (bev_pool-eco1-2)
=====================================  ======================  ======================
Logic cells added / removed            19 / 3                  19 / 5
Nets to route in the ECO               35                      37
Nets whose wiring or pins changed      27                      32
Router violations after the ECO        0                       0
Top's timing, setup / hold             +10.9 / +12.0 ps        +14.8 / +7.9 ps
Flat timing, func SS setup             -2.9 ps                 +5.4 ps
Flat timing, func FF hold              +6.0 ps                 +6.0 ps
Flat timing, shift SS setup            +599.6 ps               +599.7 ps
Flat timing, shift FF hold             +6.0 ps                 +2.2 ps
=====================================  ======================  ======================

The first build's column comes from bev_pool-eco1-1 and flat-timing-12;
the repair's from bev_pool-eco1-2 and flat-timing-14.

A run of the frozen and goals checks alone on this build
(bev_pool_eco1-frozen-1, ``--only frozen,goals``, so no sign-off) passed
frozen with no change beyond the listed cells, and the goals on the ECO's
size: 19 cells added, 5 removed, 0 moved, 0 resized and 56 nets rerouted,
against 19, 14, 0, 0 and 70. The goals on throughput and die area measured
nothing in that run, as only a whole run measures them.

Weaknesses
----------

* Flat timing's port figures move by several picoseconds between layouts
  that differ in a few nets: +1.5 ps (release 1.0), -2.9 ps (first build),
  +1.0 ps (trial) and +5.4 ps (with the repair) on the same kind of path.
  The reference register is picked among candidates within 1e-5 ps of the
  mean, so a small change in any clock net's coupling can move the pick.
  The shift FF hold figure fell from +6.0 ps to +2.2 ps the same way, on
  ``u_rec_merge.port_beat[243]`` to ``m_rec_tdata[225]``, a path that the
  repair does not touch.
* The top's own hold fell from +12.0 ps to +7.9 ps, on ``m_rec_tready`` to
  ``u_rec_merge.port_beat[166]``, behind the removed buffer. The ECO's hold
  margin is 5 ps.
* The two removed cells lie outside the bridge. They are named in the
  frozen table with their reason and count against the goal on removed
  cells, whose bound comes from the bridge's cones.
