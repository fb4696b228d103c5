ECO 1 on release 1.0's top (bev_pool-eco1-1)
=============================================

ECO 1 carries the APB bridge's power-on fix (``eco/rtl.patch``) into release
1.0's final top database. This record is of the development build, which
started from release 1.0's databases as release-1 left them, and of the
sign-off runs on it. The release run of 1.1 repeats it from an empty build
(``runs/release-1.1.rst``). ECO 1 has since taken two of release 1.0's hold
buffers off the paths that flat timing missed on this build
(``runs/bev_pool-eco1-2.rst``).

Synthesis of the patched top took 16 s and gave 34,581 cells against 1.0's
34,574. The netlist differs well beyond the bridge, since synthesis reorders
logic globally (the OA222 count went from 67 to 387), so the ECO compares
only the bridge's registers. ``eco/cones.py`` compared all 185 of them by
value, each exhaustively over its cone's leaves, and found three whose next
state changes:

====================  ==========  ===================================================
Register              New cone    Leaves
====================  ==========  ===================================================
``access_valid``      8 cells     ``blocked``, ``core_state``, the copy of ``presetn``,
                                  the request synchronizer, ``top_rst_n``
``blocked``           4 cells     ``blocked``, the copy of ``presetn``, the request
                                  synchronizer, ``top_rst_n``
``core_state[0]``     13 cells    as ``access_valid``, and ``response_valid``
====================  ==========  ===================================================

With the two registers of ``u_preset_core_sync`` that makes 17 logic cells
and 2 registers to add. The old cones of the three registers held 14 cells,
of which 3 fed nothing else and were swept (``_52012_``, ``_52014_``,
``_52330_``).

Hold of the new synchronizer
----------------------------

The first build took ``presetn`` straight after its port buffer, and the
sign-off run then missed shift hold on that one path, at every corner::

  hold/shift/SS: -0.082814 ns, presetn to u_apb_bridge.u_preset_core_sync.meta$_DFF_P_/D

``presetn`` arrives at the shift clock's mean arrival and the register sits
on a late leaf (543 ps at SS). Release 1.0's own synchronizer on the port has
eight hold buffers in front of it from 1.0's shift hold repair, so the ECO now
takes a port's net at the end of its buffer chain, and the new register
shares that delay. The func path into it is bounded to a ``pclk`` period
(``constraints/bev_pool_eco1.func.sdc``), which a later copy of ``presetn``
only makes safer.

Layout
------

The new cells were placed at the mean of the cells they connect to and
legalized with every other cell locked, and the router rerouted the changed
nets incrementally with no violation left (three passes, 23, 3, 0). The
whole ECO stage took about 1.5 minutes and the final stage (GDS, extraction
and timing) 2 minutes. ``build/bev_pool_eco1/final/touched.rpt``
(``eco/touched.py``) lists every cell and net that changed against 1.0's
final DEF:

==========================================  ======
Change                                      Count
==========================================  ======
Logic cells added (17 cells, 2 registers)   19
Logic cells removed                         3
Cells moved or resized                      0
Filler and decap cells added / removed      45 / 36
Filler and decap cells changed in size      17
Nets added / removed                        19 / 3
Nets whose wiring or pins changed           27
==========================================  ======

The 27 changed nets are the leaves' nets that gained loads, the clock leaf
``clknet_leaf_25__20122_`` that took the two registers, the end of
``presetn``'s hold chain, and nets that the router moved beside them.

Timing before and after
-----------------------

=====================================  ==================  ==================
Figure                                 Release 1.0         After ECO 1
=====================================  ==================  ==================
Final timing, func setup / hold        +10.9 / +12.0 ps    +10.9 / +12.0 ps
Sign-off setup, func SS                +9.4 ps             +9.4 ps
Sign-off hold, worst                   +13.0 ps            +13.0 ps
Sign-off setup, shift SS               +598.7 ps           +599.6 ps
Flat timing, func setup SS             +1.5 ps             -2.9 ps (listed)
Flat timing, hold FF                   +6.0 ps             +6.0 ps
Shift edge offset / spread, SS         1,245.6 / 171.4 ps  1,245.5 / 171.5 ps
=====================================  ==================  ==================

Release 1.0's column comes from its runs bev_pool-release-1, flat-timing-11
and edge-offsets-11; the ECO's from bev_pool_eco1-signoff-1, flat-timing-12
and edge-offsets-12.

Flat timing's miss is on ``m_rec_tready`` to ``u_rec_merge.port_beat[186]``,
a path that the ECO did not touch. The port budgets count from a reference
register that the SDC's mean-arrival procedure picks as the one closest to
the mean clock arrival, and the candidates lie within 1e-5 ps of each other.
The ECO's two clock sinks and the changed leaf load moved the mean by
0.04 ps, so the pick moved from ``u_part3/u_ray_buffer.g_read[2].read_word[201]``
to ``u_part1/u_ray_writer.rw_data[500]``, whose clock path shares less with
the capture register, and 4.4 ps less pessimism is removed. The path's own
margin in 1.0 was that thin, as 1.0's release notes say. A repair would
change cells beyond the bridge, which the ECO's goals exclude, so the row is
listed in ``signoff/pending``.

Sign-off
--------

The whole run of ``signoff/bev_pool_eco1.toml`` on this build
(bev_pool_eco1-signoff-1, 48 minutes) passed 30 checks, frozen and goals
among them, and failed only levels (no partition run had judged this build's
partition GDS yet) and record (no figures recorded yet). The partition's
whole run then gave SIGNOFF PASS (partition-signoff-full-7), and a run with
``--record`` on the figure checks wrote the ECO's rows of
``runs/signoff.csv`` (bev_pool_eco1-record-1, power 544.5 mW with each
partition's own run). The frozen check's figures:

================  =====  =====
Figure            Value  Goal
================  =====  =====
cells_added       19     19
cells_removed     3      14
cells_moved       0      0
cells_resized     0      0
nets_rerouted     49     70
================  =====  =====

On the same build the reset check passed on the ECO's netlists in both
orders, from unknown values and from a random start (3 runs), so its listed
miss applies to release 1.0's netlists alone. The scan shift through every
chain (read from the new chain files), the memory BIST on the netlists, the
targets check and the edge offsets passed as on 1.0.
