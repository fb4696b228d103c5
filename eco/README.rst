ECO 1: the APB bridge's power-on fix
=====================================

Release 1.1 is release 1.0's top with one functional change, made as an ECO
on its final routed database. The 1.0 RTL, bench, constraints and layout
scripts are unchanged, so ``make`` still rebuilds 1.0's databases and signs
off its top (``make signoff-release-1.0``).

The fault
---------

With ``rst_n`` released before ``presetn``, 1.0's bridge can leave core
reset while the APB side's registers still hold their power-on values, since
``presetn`` has not acted yet. A request flop that powers up high then looks
like a request, and the core side carries out one access with an arbitrary
address and data. The power-on check (``make power-on-frozen``) shows it on
the frozen RTL: the forced runs write register ``0x300c`` or a partition's
``CTRL`` before any APB transfer. The fix gives the core side its own copy
of ``presetn`` through a two-flop synchronizer on ``clk``. The core side
takes no request while the copy is low, and after a core reset ``blocked``
falls only once the copy is high. The specification's Resets section gives
the derivation.

Files
-----

==========================  =====================================================
File                        Contents
==========================  =====================================================
``rtl.patch``               The bridge's change, against ``rtl/``
``tb.patch``                The bench's ``+test=power_on`` run, against ``tb/``
``cones.py``                Finds the registers whose next state the patch
                            changes, by value over their cones in both
                            synthesized netlists, and writes the edits
``eco1.tcl``                Makes the edits on 1.0's final database, takes two
                            surplus hold buffers off the paths that flat timing
                            missed, legalizes the new cells with every other
                            cell locked, and routes the changed nets
                            incrementally
==========================  =====================================================

``eco.mk`` holds the stages: ``eco-sources`` (the patched copy of ``rtl/``
and ``tb/`` in ``build/bev_pool_eco1/src``), ``synth-eco1`` (synthesis of
the patched top, with the same script and settings as 1.0's),
``eco1-edit`` and ``final-eco1`` (GDS, parasitics and final timing, as for
1.0). Sign-off takes ``signoff/bev_pool_eco1.toml``, whose ``[frozen]``
table holds the top to 1.0's final layout and whose goals bound the change
from the patch's size.

The edits
---------

Synthesis of the patched top changes the next state of three registers of
the bridge (``access_valid``, ``blocked`` and ``core_state[0]``) and adds the
two registers of the synchronizer. Their cones (17 cells) are copied into
the database under new names. Their leaves are joined to the database's
nets by register, port and pin name, the changed registers' D pins move onto
the new logic, and the cells that fed the old D pins alone are removed. A
new register takes the clock net of a register of the bridge on the same
clock. Global synthesis reorders logic well beyond the bridge, so only the
bridge's registers are compared: the patch changes nothing else, and every
other register's cone ends at the bridge's registers.

A port leaf is taken at the end of the port's buffer chain. Taken straight
after the port buffer, the new synchronizer missed shift hold by 83 ps at SS
(``presetn`` arrives at the clock's mean and the register's leaf is late);
at the end of the hold buffers that 1.0's repair put in front of the APB
side's own synchronizer, it takes the same delay.

Two hold buffers off flat timing's missing paths
------------------------------------------------

The first build of the ECO passed sign-off, but flat timing of the whole
engine missed setup at SS by 2.9 ps on ``m_rec_tready`` and by 1.7 ps on
``scan_in[10]``. Neither path passes through the bridge. Flat timing counts
the port budgets from the register nearest the mean clock arrival over all
of the engine's registers, and the ECO's two clock sinks moved that pick to
a register whose late clock path leaves those paths less room. Both paths
carry a hold buffer from release 1.0's hold repair whose hold margin at FF,
in func and in shift, is larger than its own delay there. ``eco1.tcl``
takes these two out (``ECO1_REMOVE_BUFFERS`` in ``eco.mk``, which gives the
margins) and joins each buffer's load to its input net, and the router
routes those nets with the ECO's others. The frozen table lists both cells
with this reason, and they count against the goal on removed cells.
``runs/bev_pool-eco1-2.rst`` records the trial that chose them and the
result.
