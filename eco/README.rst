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

ECO 2: the memory BIST status mend
==================================

ECO 2 carries two mends of the BIST control and its TAP crossing
(``eco2-rtl.patch``) into release 1.2's final top, which is release 1.0's
top after ECO 1. Release 1.2's RTL, bench, constraints, layout scripts and
ECO 1 stay as they are, so ``make`` still rebuilds ECO 1's database and
signs off release 1.2's top (``make signoff-release-1.2``).

The faults
----------

REFUSED should show whether the last start from either port was refused.
In release 1.2 a start that arrives while an earlier start is checked sets
REFUSED, but the end of that check then writes REFUSED from the check's own
result, so a passing check clears it and the refused start leaves no trace.
The BIST control now keeps ``refused_in_check`` (``clk``), set when a start
meets a check and cleared when a start is taken, and the end of a check
writes ``refused`` as the check's refusal or ``refused_in_check``.

The ten status bits cross into ``tck`` through ten two-flop synchronizers,
and release 1.2's MBIST data register captures their outputs directly. Bits
of one change of the status word can resolve one ``tck`` edge apart, so a
capture can show a word mixed from before and after the change (DONE 1 with
the FAIL bits of the run before, say). The TAP now keeps the synchronized
word in ``status_last[9:0]`` and loads ``status_seen[9:0]`` only when two
successive samples agree, and Capture-DR takes ``status_seen``. The
interface description's sections Engine registers and Test access port give
the behaviour.

Files
-----

==========================  =====================================================
File                        Contents
==========================  =====================================================
``eco2-rtl.patch``          The mends of ``bev_mbist_ctrl`` and ``bev_tap``,
                            applied after ``rtl.patch``
``eco2_cones.py``           ``cones.py`` with one rule more: a register whose
                            new cone reads a register that the release lacks
                            counts as changed
``eco2_edits.tcl``          Joins the edits of both scopes for ``eco1.tcl``,
                            and names registers by instance where a tie cell
                            shares their name
``eco2_names.tcl``          Gives the new TAP registers the escaped names
                            that the rest of the database uses
==========================  =====================================================

``eco2.mk`` holds the stages: ``eco2-sources`` (the copy of ``rtl/`` and
``tb/`` with ``rtl.patch``, ``eco2-rtl.patch`` and ``tb.patch`` in
``build/bev_pool_eco2/src``), ``synth-eco2`` (synthesis as for 1.0's top,
with ECO 1's constraints, since the mend adds no port or crossing),
``eco2-edit`` (the edits on ECO 1's final database, made by ``eco1.tcl``)
and ``final-eco2`` (GDS, parasitics, final timing and ``touched.rpt``
against ECO 1's final DEF). Sign-off takes ``signoff/bev_pool_eco2.toml``,
whose ``[frozen]`` table holds the top to ECO 1's final layout.

The edits
---------

``cones.py`` compares the registers of ``u_mbist_ctrl.`` and ``u_tap.`` in
ECO 1's synthesized netlist and ECO 2's, one scope a run. The TAP's ten
``dr_shift[1]`` to ``dr_shift[10]`` change and its 20 status registers are
new. In the BIST control ``refused_in_check`` is new, and ``refused``
changes, but its cone has 27 leaves and is compared on random vectors, and
it reads ``refused_in_check`` only where the check passes, which takes 18
partition status bits at one value each. Its 8,192 vectors missed that, so
``eco2_cones.py`` counts a register as changed when its new cone reads a new
register. Sign-off's equivalence of the final netlist with ECO 2's synthesized
one is what shows the edits whole.

``eco1.tcl`` finds a register by its name without the cell suffix, and keeps
the last instance of a name. The layout flow's tie repair names the tie cell
of an asynchronous register's set or reset after the register
(``u_tap.state[3]$_DFF_PN1__26`` beside ``u_tap.state[3]$_DFF_PN1_``), so
three of the TAP's registers share their name. ``eco2_edits.tcl`` gives the cones' leaves on such registers as
pins of the register's instance. It also clocks each new TAP register from
the clock net of its own bit's synchronizer flop, which launches into it,
so that the new hold paths start and end on one clock leaf. ``cones.py``
would have taken ``u_tap.state[3]``, one of the names that a tie cell shares.

``eco1.tcl`` creates each new register under its bare name
(``u_tap.status_last[0]$_DFF_P_``), while the database keeps synthesis names
with escaped brackets (``u_tap.u_status_sync.q\[8\]$_DFF_P_``). A SPEF reader
takes bare brackets as a bus bit, so sign-off's extraction found the 40 nets
of the 20 new TAP registers, and the three ``tck`` clock leaves that they
joined, partly unconnected. ``eco2_names.tcl`` escapes the brackets after the
edit, which changes no cell, place or wire.

The output nets of the new registers take their names from ``eco1.tcl``
and so begin with ``eco1_`` (``eco1_u_tap_status_seen_0__QN``, say).
``refused_in_check`` is a plain flop, as ECO 1's two synchronizer flops are,
and stays off the scan chains, which the ECO leaves as they were. The TAP is
off the chains by design.

On the development build the ECO added 137 cells (116 logic cells and the 21
registers) and removed 37, moved or resized none, and 309 nets were
rerouted (run bev_pool_eco2-goals-1), with no violation left. The sign-off
slack stayed at ECO 1's figures in both modes (run bev_pool_eco2-early-1). ``runs/bev_pool-eco2-1.rst``
records the build and its checks.
