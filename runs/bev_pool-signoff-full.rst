Engine top, whole sign-off runs (bev_pool-signoff-full-1 to -3)
===============================================================

The top's whole sign-off ran three times, each on a snapshot of the build.
Run -1 (route of bev_pool-route-1) was killed for memory while other runs
shared the machine, after the checks up to rtl; it showed 107 clock-domain
crossings with no entry, which ``signoff/bev_pool.toml`` now lists with their
schemes. Run -2 (bev_pool-final-4) is described in the route record: it
failed slack, clocks, electrical and levels, and its IR check passed only
because no run of the partition's own was found, so the partitions drew no
current.

Run -3 (bev_pool-final-5, with the partition of partition-signoff-full-5 on
the same snapshot under ``build/``, 48 min 44 s, 17.9 GB at most) passed 28
checks, the partition's level among them, and failed two::

  FAIL  slack        36 of 42 items passed, 274 s
          fail setup/func/SS: -0.10495 ns, m_rec_tready to ...gen_main_slice[0].u_main_gate.u_icg/ENA; 69 of 37214 endpoints miss
          fail output_setup/func/SS: -0.084385 ns, ...gen_main_slice[3].slice_bits[139]$_DFF_P_/QN to m_rec_tdata[121]; 3 of 334 endpoints miss
          fail output_setup/func/TT: -0.005392 ns, the same path; 1 of 334 endpoints miss
          fail hold/shift/SS: -0.14187 ns, u_apb_bridge.blocked$_DFFE_PP_/QN to u_apb_bridge.u_ack_sync.meta[0]$_DFF_P_/D; 78 of 37202 endpoints miss
          fail hold/shift/FF: -0.069981 ns, the same path; 99 of 37202 endpoints miss
  FAIL  ir           0 of 2 items passed, 1175 s
          fail drop/VDD: 7.5863 % (at most 1.6), 53.1 mV at u_part3 (136.08, 308.157)
          fail drop/VSS: 6.2126 % (at most 1.6), 43.5 mV at u_part5 (660.528, 307.773)
  PASS  drc          3 of 3 items passed, 2778 s
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF FAIL bev_pool (not signed off): 28 passed; failed: ir, slack

The port budgets, clock slew and port buffers that run -2 missed now pass.
Functional hold is +4.1 ps at FF, and shift setup +0.59 ns at SS.

Setup. The record port's stage still misses, where ``m_rec_tready`` reaches
the gate enables of the output register's eight slices and the register
drives ``m_rec_tdata``. Both budgets are 400 ps, so 800 ps of a 740.7 ps
period goes outside between the two, and the derates on the 650 ps top tree
take about 74 ps more from each port path. A shallower top tree, or a port
stage whose gate enables and output register need less of the cycle, is
what we see to close it.

Shift hold. The chain inputs now count from u_part2's clk pin and mostly
meet, but 16 still miss by up to 70 ps at SS, since the shift hold step
repairs on the placement estimate after the tree, and global routing and the
partition pins' delay pairs move them later. The larger misses are the
paths from clk's registers into pclk's in the APB bridge: in shift both take
``shift_clk0`` and pclk's registers stand about 180 ps later in the tree.
The shift hold step left hold at the scan flops' D pins out, on the belief
that sign-off does not time D with ``scan_en`` high, and sign-off does. Flat
timing agrees within 7 ps (run flat-timing-2). The step has to repair those
paths as well, with the routed parasitics.

IR drop. This is the first run in which the partitions' power (88.2 mW
each, from their own run) flows through the top's grid: 539.7 mW in all, of
which 529.0 mW is the partitions'. The drop reads 7.59% on VDD and 6.21% on
VSS against 1.6%, and the top's own cells read up to 37 mV (5.3%), so the M7
to M9 mesh from the bumps down to the partitions' M6 pins does not carry the
current. The cause is not found yet; the M6 to M7 vias over the partitions
and the M9 straps under the bumps carry the largest currents (8.2 and 17.2
mA in one segment).

==========================  ==========  =========  ============  ===========  ==========
Run                         setup SS    hold FF    shift hold    IR VDD       verdict
==========================  ==========  =========  ============  ===========  ==========
bev_pool-signoff-full-2     -77.0 ps    not read   -528.2 ps     passed (*)   FAIL
bev_pool-signoff-full-3     -104.9 ps   +4.1 ps    -141.9 ps     7.59%        FAIL
==========================  ==========  =========  ============  ===========  ==========

(*) with no current drawn by the partitions.

Shift power and IR (bev_pool-shift-ir-1 and -2, partition-shift-ir-1)
---------------------------------------------------------------------

The shift configurations take the power of the bench's shift run over its
second half, where the chains shift an alternating pattern and every flop
toggles on every shift edge, with the core clock at the shift period. The
partition's (partition-shift-ir-1, ``--only power,ir``) reads 44.2 mW, of
which 26.8 mW is the macros' fixed figure, and a drop of 0.14%. At the top a
hardened block counts with its main run's power, the functional 88.2 mW, so
the first top run (bev_pool-shift-ir-1) read 7.58%, as in func. With each
partition at its shift run's 44.2 mW (``macro_mw.bev_partition`` in the
shift configuration) the second reads::

  fail drop/VDD: 3.8057 % (at most 1.6), 26.6 mV at u_part3 (136.08, 308.157)
  fail drop/VSS: 3.1147 % (at most 1.6), 21.8 mV at u_part5 (660.528, 307.773)

at 273.9 mW in all. The drop halves with the current, as a static drop
does, so the shift case fails for the same cause as the functional one.
