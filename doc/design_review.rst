=============
Design review
=============

The plan was reviewed before design work by readers who had no part in it and
worked from the requirements and the plan alone. Rows R1 to R13 come from that
review, and rows S1 to S4 from a second review of the revised plan. Each row
gives a failing case that the review could show, the fix now in *BEV pooling
engine specification* and *BEV pooling engine interface*, and the testbench
run (``test=NAME``) or project script (``make NAME``) that covers it. No row
is closed until its run passes, and the run records hold the results.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With a 12 um pair channel three macro pairs made a 235.5 um row in a
       230 um partition, and the top came to 440 um high against the 430 um
       planned.
     - serious
     - Pair channel 16 um, pair 82.5 um, row 247.5 um, partition about
       252 x 178 um at 66%, top about 800 x 420 um, all derived in the
       specification.
     - ``make floorplan-check`` (utilization, macro orientation), ``make early``
   * - R2
     - The pair channel was meant to hold the chains' 1,024 scan flops
       (373 um\ :sup:`2`) and the hold buffers, which filled 83 to 118% of a
       12 um channel, and rows under 14 um beside a macro get no taps, so every
       cell there broke the tap rule.
     - serious
     - The channel has 14 um rows and holds only hold buffers and BIST muxes.
       Read registers sit below each macro row and write registers above.
     - ``make early`` (tap rule on the placed partition), ``make
       floorplan-check`` (keep-outs)
   * - R3
     - With 50% duty shift clocks the falling edge of group 0 came 0.833 ns
       from the rising edge of group 1, and the partition trees moved group 2
       against the top's group 0 registers, so edges came closer than 1.2 ns.
     - serious
     - Return-to-zero pulses 0.25 ns high at 0, 1.667 and 3.333 ns. Both edges
       count, and arrival may spread by at most 0.2 ns over all registers at
       SS, TT and FF.
     - ``make edge-offsets`` at SS, TT and FF on the routed engine (run
       edge-offsets-11: every edge pair at least 1,245.6 ps apart, spread
       171.4 ps at SS), ``make flat-timing`` in shift (run flat-timing-11)
   * - R4
     - A top tree balanced to the partition pins clocked the partition
       registers one insertion delay late (about 280 ps at SS), which left the
       top 165 ps of its 444 ps on record paths and called for hold buffers on
       about 1,900 inputs at FF.
     - serious
     - The top clocks each partition's ``clk`` pin early by the partition's
       insertion delay, and both levels count budgets from register arrival.
     - ``make flat-timing``, func and shift, SS and FF (run flat-timing-11,
       passing after the routed ECO's clock balance: run record
       bev_pool-clock-balance-1)
   * - R5
     - Three columns in a row for one camera held the column stream until a
       bank freed, so every camera waited and a column took more than twice
       196,608 lane-cycles.
     - serious
     - Columns come in camera rotation with at most two outstanding for any
       camera, and ``s_col_free`` shows which partitions have a free bank.
     - ``test=workload`` (throughput), ``test=errors`` (three columns in a
       row for one camera, nothing lost)
   * - R6
     - BIST started during traffic took beats behind the BIST muxes and sent
       March data out as records, and it left every angle entry zero, so all
       bins fell in cell 0.
     - serious
     - A start is refused unless every partition is disabled and drained, and
       the macros hold no valid data after BIST, so software reloads the
       tables.
     - ``test=bist`` (start in traffic refused), ``make bist-gates`` (BIST on
       the final netlist)
   * - R7
     - A record with TDEST above 5 was taken by no stage, so the skid buffer
       filled and all six cameras stopped. A TDEST that changed within a record
       would split its beats.
     - serious
     - The first distribution stage discards such a record up to TLAST, counts
       it and raises ``irq``. Records arrive whole and TDEST is sampled on beat
       0.
     - ``test=errors``
   * - R8
     - Registers behind a clock gate whose enable was low in reset never saw
       the synchronous reset, so from a random start a bank could leave reset
       marked full and send records before any column arrived.
     - serious
     - Every ``bev_clock_gate`` opens while its reset is asserted.
     - ``test=resets`` (random start state), ``make reset-xprop``
   * - R9
     - ``rst_n`` falling just before an edge left the synchronously reset
       ``s_col_tready`` high for that edge, and the partitions left reset two
       cycles after the top while it was high, so beats moved into logic in
       reset.
     - moderate
     - The top's port logic leaves reset on the same edge as the partitions.
       The gating by the asynchronous reset first chosen was replaced by the
       fix of S2.
     - ``test=resets`` (``rst_n`` 0.3 ns before an edge, an access in the first
       cycle after release)
   * - R10
     - The macro has no write mask, so a low-word write overwrote dx and dy,
       and a column read between the two halves of an update got a new x0 with
       an old dx.
     - moderate
     - The low word is held in a register and the whole entry is written with
       the high word. The resampler's read has priority.
     - ``test=regs`` (an entry rewritten in traffic, also between its two
       halves)
   * - R11
     - The configuration map did not fit: a 1 KB window left no room for
       registers, and six 4 KB windows overflowed the 14-bit APB address.
     - moderate
     - ``cfg_addr`` is a 9-bit word address, each partition has a 2 KB window
       at 0x800 N, and the engine registers sit at 0x3000.
     - ``test=regs`` (every register and entry written and read back)
   * - R12
     - The flops on ``pclk`` got no shift clock, so every chain bit behind
       them read the same value.
     - moderate
     - ``pclk`` passes a clock mux that selects ``shift_clk0`` in test mode.
     - ``make scan-sim`` on the final netlists (run final-sims-1: 8 partition
       and 16 engine chains, the APB side's flops among them)
   * - R13
     - The cell limits of 100,000 and 50,000 let a level grow past the
       110,000 synthesized cells that one sign-off run can hold.
     - moderate
     - No change to the limits, which allow for the spread of synthesis
       results. LANES keeps each level's synthesized count under 110,000.
     - ``make synth`` (cell count)
   * - S1
     - With a flopped ``rec_tready`` the partition acted on a stall one cycle
       late. A one-cycle stall made it skip one beat and send the next twice,
       so a record had its TLAST in place but wrong channels.
     - serious
     - Both boundary streams use credit levels: the receiver takes every beat
       shown, and keeps TREADY high only while it has room for three more.
     - ``test=stalls`` (random downstream stalls)
   * - S2
     - An ``rst_n`` asserted alone, with gating by the asynchronous reset,
       changed ``m_rec_tvalid`` and ``s_col_tready`` at any time, inside the
       setup window of the neighbours' flops, on a path that no timing check
       covered.
     - serious
     - Reset assertion is synchronized as well as release. The handshake
       outputs are registers that fall on a ``clk`` edge before the logic
       behind them is reset.
     - ``test=resets`` (``rst_n`` alone in mid-traffic, handshakes change only
       on ``clk`` edges), ``test=resets`` (``rst_n`` in every cycle of an
       APB transfer)
   * - S3
     - Nothing said what a disabled partition does with columns. Disabling one
       in mid-record, or refusing its next record, left beats in the shared
       distribution chain and stopped all six cameras, and BIST could then
       never start.
     - serious
     - A disabled partition finishes a started record, then accepts, discards
       and counts whole records without a free bank, and reads ``col_free`` 1.
       It still computes the columns it holds, so it drains.
     - ``test=errors`` (a partition disabled in traffic, ``s_col_free``
       held high), ``test=bist`` (disable, drain, start)
   * - S4
     - After a TAP start of BIST, APB could enable a partition and write its
       angle table. Both were accepted but never reached the macros, and the
       partition sent records computed from March data.
     - serious
     - From the cycle in which a start is taken, ``CTRL`` writes and
       angle-table accesses end with PSLVERR, and every partition holds itself
       disabled until BIST ends.
     - ``test=bist`` (TAP start, then APB enable and table accesses)

Review of the bridge's power-on fix
===================================

Release 1.1 changes the APB bridge by an ECO (``eco/rtl.patch``). The change
was reviewed by a reader who had no part in it, from the specification's
Resets and bridge sections and the patch. The reviewer worked both release
orders at power-on, each reset alone and both together, the flush and blocked
handshakes, every ``pclk`` ratio that the specification allows and the
synchronizers whose bits change on the same edge, cycle by cycle and in a
bench of the bridge alone, and ran the four-state reset check on the patched
top's synthesized netlist. Row F1 is the fault itself. Rows N1 to N8 are the
review's findings, all notes, none of which calls for an RTL change.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - With ``rst_n`` released before ``presetn``, release 1.0's core side
       left reset while the APB side's request flop still held its power-on
       value, and carried out one access with an arbitrary address and data.
     - serious
     - The core side keeps a two-flop copy of ``presetn`` on ``clk``, takes no
       request while it is low, and clears ``blocked`` only once it is high.
     - ``make power-on`` (forced and random power-on states, passes),
       ``make power-on-frozen`` (fails on release 1.0 as it must),
       ``test=power_on``, ``make reset-xprop-gates`` (both orders)
   * - N1
     - The sentence that a request not yet taken when ``presetn`` falls is
       dropped holds only while ``clk`` is faster than half of ``pclk``. With
       a 20 ns core clock the core side took it after ``presetn`` rose, which
       is harmless: the flush waits for it.
     - note
     - The specification says so, and limits the sentence to its clocks.
     - ``make power-on`` (abandoned requests never taken, at the
       specification's clocks)
   * - N2
     - Nothing said when ``clk`` must run. With ``clk`` started after
       ``presetn`` was released, an APB access waited without PREADY until the
       core reset reached the bridge.
     - note
     - The specification and the integration notes say that ``clk`` runs
       from power-on, while ``pclk`` may start later.
     - none, since the case is outside the specification
   * - N3
     - The interface, the integration notes and this table still described
       release 1.0.
     - note
     - Power-on and reset rows updated, and this section.
     - none (documents)
   * - N4
     - The last PSLVERR after a core reset came up to 4.3 ``pclk`` cycles after
       the release, against "up to 4" in the specification. The interface's
       wording (an access that starts within 4 cycles) held.
     - note
     - The specification takes the interface's wording and bounds the last
       answer at 5 ``pclk`` cycles.
     - ``make power-on`` (PSLVERR timing against the later release)
   * - N5
     - PREADY could still rise in the first 2 or 3 ``pclk`` edges after
       ``presetn`` fell, against "abandoned without PREADY".
     - note
     - The specification and the interface say that the APB side runs on
       until its synchronizer has taken ``presetn``.
     - ``make power-on`` (PREADY around ``presetn``)
   * - N6
     - The thin margin of ``rst_n``'s minimum (1.1 ns) is not load-bearing for
       the bridge: core resets of 3 and 6 cycles passed every check of the
       reviewer's bench.
     - note
     - none needed
     - none
   * - N7
     - ``access_addr``, ``access_write`` and ``access_wdata`` still load on the
       old condition, without the copy of ``presetn``. The extra loads come
       only while the held fields are stable, and the register block reads
       the fields only with ``access_valid`` or while the core side is busy.
     - note
     - none needed, which also keeps the ECO to three registers
     - ``make power-on`` (every core access traced to a bench transfer)
   * - N8
     - The patch's header comment strings facts together.
     - note
     - Reworded.
     - none
