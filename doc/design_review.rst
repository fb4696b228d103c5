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

Review of the speed grade at 1.5 GHz
====================================

The speed grade's specification was reviewed before its RTL changes by
readers who had no part in it, working from the requirements and the
specification alone. Rows S1 to S7 here are the speed grade's plan review,
not the 1.x rows S1 to S4 above, and rows TIM-1 to TIM-13 and FUN-1 to FUN-12
are the findings of the review of the specification, on timing and physical
design and on function and verification.

.. list-table::
   :header-rows: 1
   :widths: 7 32 9 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The lane accumulate loop met at 740.7 ps by 0 to 2 ps at synthesis and
       missed by 11.4 ps placed before high effort, so 74 ps less period left
       it about 72 ps short. The rounding increment (+1.9 ps placed) and the
       ray read register to ``run_word`` (+17 to +22 ps routed) would miss as
       well.
     - serious
     - A split accumulator with a registered per-lane clear that loads the
       rounding constant, and the carry resolve feeding ``rw_data``.
       ``merge_sum`` stands between the merge adders and the saturation,
       because a register after the adders' input select would not cut the
       path: the select is folded into the last adder cell.
     - Trial synthesis and placement at 666.7 ps, run partition_1500-trial-1
       on 1.2's RTL with ideal clocks: WNS -89.1 ps at ``rw_data``,
       accumulator -74.2, ray-buffer write pins -56.2, BIST compare -33.3,
       multiply +2.2, ``run_word`` +9.2 ps. On the speed grade's RTL,
       partition_1500-trial-7 placed within 39.4 ps and met sign-off's slack
       check routed (+15.3/+5.9 ps), and ``test=workload`` passes at 666.7 ps
       with 4,096 x 48 (``runs/grade-1500-trial.rst``). A whole sign-off:
       to run.
   * - S2
     - The port and boundary budgets left out OCV. ``m_rec_tready`` keeps
       about 190 ps rather than 242, flat timing (port register 117 ps from
       the mean-arrival reference) puts 1.2's path near -69 ps, and the top's
       side of the partition boundary keeps about 325 ps rather than 400.
     - serious
     - Budgets restated after uncertainty and OCV, with a flat row
       (*BEV pooling engine specification*, section Speed grade at 1.5 GHz,
       Timing budgets), and a register slice at the record port.
     - Sign-off slack and port budgets of ``bev_pool_1500`` and flat timing
       at SS and FF: to run. Run bev_pool_1500-trial-1 (1.2's RTL, placed,
       ideal clocks) had ``m_rec_tready`` to ``port_beat`` at -414.4 ps.
   * - S3
     - The ``rst_n`` minimum of 16 ``clk`` cycles leaves no margin, since
       (16 - 1) x 666.7 ps = 10.0 ns against the one ``pclk`` period that
       the APB side needs after the cycle the synchronizer can lose. A
       simulation never takes the lost cycle, so the locked bench cannot show
       it.
     - serious
     - 16 cycles at the pin, and ``bev_reset_ctrl`` holds the core reset two
       cycles longer, so it lasts at least 17 x 666.7 ps = 11.33 ns.
     - ``test=resets`` of the locked bench at 666.7 ps on the speed grade's
       RTL passes (design and bench checks of ``bev_pool_1500``). The
       derivation in the specification (section Speed grade
       at 1.5 GHz, Core reset). An own check that the stretched reset lasts
       its cycles: to write.
   * - S4
     - A top stage in a channel has no clock at the top's latency. The only
       clock there is a spine buffer about 243 ps early, which costs that much
       setup and widens the shift spread to about 356 ps against 0.2 ns.
     - moderate
     - Stages inside the partition are preferred. A channel stage gets its
       own group-0 branch at the top's latency.
     - ``make edge-offsets`` (offsets and arrival spread at SS, TT and FF)
       and ``make flat-timing`` on the speed grade: to run.
   * - S5
     - CI cannot hold both flows in 30 minutes (25.2 min for 1.2 alone, at
       least 10 more for the speed grade's layout), and hashes of repository
       files alone miss the installed tools and platform files that 1.2's
       builds read.
     - moderate
     - CI runs the speed grade's flow. 1.2's layouts are held by committed
       lists of the content hashes of every file that 1.2's layout build read
       (776 files: repository, platform and flow scripts, sign-off files,
       open tools, Python) and of the two layout tools' executables and
       versions, made by tracing the build of commit 0202266 from an empty
       build folder (29 min 11 s).
     - ``make release-inputs-check`` in CI. ``make release-inputs-fault`` was
       seen failing on an edited ``flow/bev_partition/config.mk`` ("INPUTS
       FAIL: 1 of 778 files and 0 of 2 tool versions differ"). CI time on an
       idle clean clone: 15 min 4 s on ``fc9567a`` (``runs/ci-time-2.rst``).
   * - S6
     - The IR remedy named M8, which is already at the kit's 2.0 um maximum
       strap width, and the shift case changes, since the top's shift
       configuration types in each partition's shift power.
     - moderate
     - The levers for the top's grid are the M7 straps and the via arrays.
       The specification found M9 at the 2.0 um maximum width and 1 um
       spacing too (section Power grid). Partition shift power is measured
       again for the top's shift configuration.
     - The top's IR estimate at the floorplan with 94.2 mW partitions reads
       1.31% VDD and 1.36% VSS, under 1.5%, so the grid stands; the
       partition's shift power is 46.2 mW (partition_1500-trial-7). Top IR
       at sign-off, func and shift: to run.
   * - S7
     - Little area under the locked outlines: at 66%, about 7,800 um\ :sup:`2`
       of partition cell area (17.6% over 1.2) and about 740 um\ :sup:`2` of
       top die for a taller strip.
     - moderate
     - The partition's outline keeps 1.x's rule (66% of the synthesized cell
       area with scan twins, taps and macros) up to the 42,700 um\ :sup:`2`
       ceiling, which is 610 rows. Utilization rises above 66% only if that
       ceiling binds. The cell-area budget is set at trial synthesis.
     - Run partition_1500-trial-1 (1.2's RTL at 666.7 ps): 6,887.9
       um\ :sup:`2` by the outline's measure, 590 rows. Trial synthesis of
       the speed grade: 7,499.2 um\ :sup:`2`, 604 rows of 610, die 42,233
       um\ :sup:`2`, placed utilization 67.2% (partition_1500-trial-7), top
       die 326,670 um\ :sup:`2` (bev_pool_1500-trial-4). ``make
       floorplan-check`` on the speed grade runs in CI.
   * - TIM-1
     - 1.x met the 1.2 ns group spacing only after the routed ECO's clock
       balance step (spread 217.3 ps before it, 171.4 ps after). A 2.0 build
       from source without that step, with new gated branches in the
       partition, would miss.
     - serious
     - Accepted. The speed grade's flow keeps 1.2's routed ECO with its
       balance step, using the same scripts, and the balance target is
       restated for the speed grade's insertion delays.
     - ``make edge-offsets`` at SS, TT and FF and ``make flat-timing`` on the
       routed speed grade: to run.
   * - TIM-2
     - The planned changes bring the outline's measure to about
       7,507 um\ :sup:`2` against 7,800, so the ``round_data`` fallback left
       about 13 um\ :sup:`2`, and hold buffers are not in a synthesized
       measure. The remedy, utilization above 66% under 610 rows, misses the
       66% target.
     - serious
     - Accepted in part. The outline follows the 66% rule up to the ceiling
       (see S7), so utilization stays at 66% unless the ceiling binds. No
       ``round_data`` fallback is planned, and a routed-area line for repair
       and hold buffers is added from 1.2's ratio.
     - Trial synthesis 7,499.2 um\ :sup:`2`, routed 8,913.4 um\ :sup:`2`
       at 69.1% (partition_1500-trial-7); ``make floorplan-check`` in CI.
   * - TIM-3
     - No trial of the top at 666.7 ps. Every top path with less than 74 ps
       of slack at 740.7 ps fails, and only three top path families were
       addressed.
     - moderate
     - Accepted. Run bev_pool_1500-trial-1 placed 1.2's RTL at 666.7 ps with
       ideal clocks. The worst families were ``m_rec_tready`` to
       ``port_beat`` (-414.4 ps), the merge FIFO read to the stage registers
       (-358.8 ps main, -338.3 ps skid), the stage arbitration (-84.1 ps),
       the register file's answer (-69.3 ps) and ``col_free`` into
       ``free_local`` (-50.5 ps). The speed grade's RTL adds a change for the
       FIFO read, specified when the RTL lands.
     - bev_pool_1500-trial-4 placed within 22.7 ps, with a head register in
       each FIFO and ``record_enable`` for the record port; routed after the
       ECO it misses setup by 37.8 ps at the record port.
   * - TIM-4
     - The top's side of the partition crossing drops to 325 ps, while the
       registers that drive the configuration, ``rst_n`` and ``mbist_start``
       pins sit in the middle of the strip, 250 to 390 um and a riser away
       from ``u_part3``'s pins.
     - moderate
     - Accepted as a rule: every top register that drives a partition input
       stands under that partition's column. The trial decides where a stage
       is added, and its latency goes into the specification and *BEV
       pooling engine interface* when one is taken.
     - The top trial's report of the partition pin groups, and ``make
       flat-timing`` for ``u_part3`` to ``u_part5``: to run.
   * - TIM-5
     - 1.2's own slacks show that the top's sign-off already pays the
       slice's early clock, so ``m_rec_tready`` keeps about 127 ps (top) and
       119 ps (flat) rather than 191.7 and 124.7, and the 100 ps path keeps
       only 19 to 27 ps.
     - moderate
     - Accepted. If the top's trial misses ``m_rec_tready``, the slice's flops
       take a clock branch balanced to the top's mean register arrival, and
       it counts in the shift spread.
     - Top and flat setup at SS from ``m_rec_tready`` and ``make
       edge-offsets``: to run.
   * - TIM-6
     - ``merge_sum`` costs 1,632 flops (596.5 of the 619 um\ :sup:`2` of
       growth) for a path not shown to miss, and at 1.2's 32.4 ps a full
       adder its own g+2 estimate comes to 635 to 655 ps against 610.7.
     - moderate
     - Not taken as proposed. ``merge_sum`` is implemented now, because on
       1.2's RTL at 666.7 ps the path from ``read_word`` to ``run_word`` kept
       only +8.3 ps routed (run partition_1500-trial-1), and that margin must
       also carry hold repair and the clock tree. Balancing ``read_word``'s
       gated clock is checked at trial.
     - A propagated-clock trial reporting ``read_word`` to ``merge_sum`` and
       ``merge_sum`` to ``run_word``, and ``test=workload``: to run.
   * - TIM-7
     - The depth level is added only on negative slack with ideal clocks, so
       a path at +10 ps fails once OCV and the clock tree are in, when the
       level can no longer be added without a change at the ports. The
       multiply path had 0 ps at synthesis and no fallback.
     - moderate
     - Accepted. The depth level and a multiply stage are decided at trial on
       post-tree timing. Each is added if a path into ``depth_byte``,
       ``depth_copy`` or ``product`` has less than 40 ps with ideal clocks,
       and its effect at the ports is stated when it is taken.
     - partition_1500-trial-7: multiply +5.1 ps placed with ideal clocks,
       the worst routed path at sign-off (+15.3 ps); no level added yet.
   * - TIM-8
     - The top's scaled drop, 1.47 to 1.52% against 1.6%, already reaches the
       1.5% trigger, and the named levers act on about 2 of its 9 mV.
     - moderate
     - Accepted in part. IR is measured at trial. The split of the 3%
       cannot move, because the locked limits give the top 1.6% and each
       partition 0.8%.
     - IR estimate at the floorplan 1.31% VDD, 1.36% VSS; partition 0.48%
       VDD, 0.44% VSS at 94.2 mW (partition_1500-trial-7). Top IR at
       sign-off: to run.
   * - TIM-9
     - The SLVT share was not budgeted for the shorter period, and repair
       over 74 ps tends to swap cells to SLVT against the 32% limit.
     - moderate
     - Accepted. The SLVT share is tracked at each level against 32%. Run
       partition_1500-trial-1 placed the partition with 19.5% of its cells
       SLVT.
     - Trial and routed reports, and sign-off, on the speed grade's RTL: to
       run.
   * - TIM-10
     - The 587 ps from ``rw_data`` to the ray macros left out OCV, and the
       10% on the macros' typical model had no stated source.
     - minor
     - Accepted. The macro paths use the constraints' +-10% derate on the
       macros' typical-only views, as 1.x's constraints state it, and OCV is
       in the budget table.
     - Trial reports of the ray-buffer write pins and the macro outputs: to
       run.
   * - TIM-11
     - Moving ``free_local`` and ``ready_seen`` under each column makes the
       lower row's crossings tens of microns long, and these and the other
       new short paths may need hold buffers at FF that were not counted.
     - minor
     - Accepted. The new short paths and hold endpoints are listed in the
       specification (section Speed grade at 1.5 GHz, Timing budgets).
     - Hold at FF in func and shift, and ``make flat-timing``: to run.
   * - TIM-12
     - The partition's own shift drop was missing, so the sum per rail in
       shift could not be checked, and it was open whether the spread covers
       registers off the chains.
     - minor
     - Accepted. The partition's shift IR is reported, and the spread covers
       every register clocked in shift.
     - Partition shift power 46.2 mW (partition_1500-trial-7); shift IR
       figures and ``make edge-offsets``: to run.
   * - TIM-13
     - Figures disagreed or were not derived: the top's remaining die, 88.1
       against 88.2 mW for a partition, 240.0 against 244.5 ps of partition
       insertion, and 72, 74 or 85 ps for the loop's shortfall.
     - minor
     - Accepted. Each figure is derived once and names the run that made it.
     - ``runs/grade-1500-trial.rst``.
   * - FUN-1
     - The PSLVERR window rested on 1.x's measured 4.3 ``pclk`` cycles. A
       ``pclk`` synchronizer that takes its third edge moves the last answer
       to about 5.4 cycles, past the stated 5, and a simulation at a fixed
       phase never shows it.
     - moderate
     - Accepted. The window is derived from worst-case edge counts
       (specification, section Speed grade at 1.5 GHz, Core reset): a
       transfer answered with PSLVERR ends within 6.33 ``pclk`` cycles of the
       rise of ``rst_n``.
     - ``make grade-reset-stretch``: 256 trials at 32 phases of ``clk``, each
       synchronizer at 2 or 3 edges, shortest core reset 17 cycles (11.334
       ns), last PSLVERR 43.25 ns after ``rst_n`` rises; it fails on 1.2's
       ``bev_reset_ctrl`` (15 cycles, 10.0 ns). It also found ``blocked``
       reaching the APB side in every trial without the stretch, since the
       bridge holds it until its echo returns, so the stretch's reason in the
       specification may be stronger than needed: open.
   * - FUN-2
     - At 1.2's 32.4 ps a full adder the g+2 path into ``merge_sum`` comes to
       635 to 655 ps against 611 to 626 ps, and unlike the other paths it had
       no fallback.
     - moderate
     - Accepted in part. 1.2's RTL already met the whole path from
       ``read_word`` to ``run_word`` at 666.7 ps (+8.3 ps routed), so the
       estimate was pessimistic. The fallback, MERGE one cycle later at 832
       cycles a column, is stated.
     - partition_1500-trial-7: ``merge_sum`` -27.0 ps placed with ideal
       clocks, met routed; ``test=workload`` passes.
   * - FUN-3
     - A stage taken on a partition crossing had its effect stated only for
       the record port. On ``col_free`` or ``col_tready`` it moves the cycle
       at which the top may start a record or adds a beat in flight.
     - moderate
     - Accepted. The effect of a stage on each partition pin is stated
       before one is taken.
     - A directed case and a bounded proof when a stage is taken. None is
       taken yet.
   * - FUN-4
     - The specification put the two stretch flops, which have no reset,
       off the chains, so in capture every synchronous reset in the engine
       would depend on two uncontrolled flops.
     - moderate
     - Resolved. The stretch flops are ordinary flops that the scan swap puts
       on the chains, so capture controls them.
     - Scan shift through every chain on the speed grade's netlist, and the
       four-state reset check: to run.
   * - FUN-5
     - BIST on fault-free macros cannot show that the new compare detects
       anything, since each branch sees faults of one polarity only, and the
       rule that no functional access meets a lagging ``bist_select`` was
       only argued.
     - moderate
     - Accepted. BIST runs on the final netlist with stuck-at-0 and stuck-at-1
       faults, and a proof shows the functional chip enable low while
       ``bist_select`` differs from ``running``.
     - The fault runs and the proof: to write.
   * - FUN-6
     - The locked bench proves the split arithmetic only for the data it
       sends. Saturation needs a run of nine bins at the largest ray value,
       so a mutant in ``saturate`` can survive.
     - moderate
     - Accepted. A proof of the lane arithmetic against (sum + 128) >>> 8, a
       check of the saturating add, and a lockstep run of 1.2's and the
       speed grade's partition.
     - ``make grade-lane-proof`` (lanes 0 and 47 with free products, and
       ``saturate`` against ``add_saturate``, by k-induction) and ``make
       grade-lockstep`` (eight seeds, every partition pin every cycle against
       1.2's) pass, and their fault runs fail. ``rec_tdata`` may differ
       without ``rec_tvalid`` for a cycle after a core reset, which the
       lockstep allows and counts.
   * - FUN-7
     - Faults of the record slice and the landing FIFO show only under
       back-pressure that the locked bench may not produce, such as a
       threshold mutant that overflows a FIFO.
     - moderate
     - Accepted. An equivalence check of the slice's next-state functions
       and a proof of the FIFO rules.
     - ``make grade-slice-proof``: the slice's registers, the ``m_rec`` pins
       and the ready towards the last stage equal release 1.2's by
       k-induction, with the stages cut free; its fault run fails. The proof
       of the FIFO rules: to write.
   * - FUN-8
     - With the equations as written, ``m_rec_tvalid`` falls on the fifth
       edge at which ``rst_n`` is low when the synchronizer misses the first,
       not the fourth.
     - minor
     - Accepted. The specification says the fifth edge.
     - The edge checks of ``make grade-reset-stretch``.
   * - FUN-9
     - The depth level named about 29 of its 37 delayed flops, and did not
       say that ``busy`` covers the added stage.
     - minor
     - Accepted. The delayed registers are listed if the level is taken,
       which it is not now.
     - none until the level is taken
   * - FUN-10
     - The register-enabled west gates are harmless only if ``s_col_tready``
       high implies an empty skid register, which was not stated.
     - minor
     - Accepted. The invariant is stated.
     - A proof of the west skid buffer against 1.2's: to write.
   * - FUN-11
     - ``bev_apb_bridge`` changes in source but was missing from the Changes
       table, and a file list that names both RTL folders lets one definition
       win by order.
     - minor
     - Accepted. The bridge row is added, and the function's reference is
       release 1.1 (release 1.2 changed no RTL after 1.1).
     - A check that each module is defined once in the speed grade's file
       lists: ``make grade-module-once``, which fails on a list that reads a
       changed module from ``rtl/``.
   * - FUN-12
     - The speed grade adds registers without reset, against the 1.x rule
       that ``rst_n`` resets every ``clk`` register, so a random-start reset
       test from a list of 1.x registers would miss them.
     - minor
     - Accepted. The registers without reset are listed with why each is
       safe, to be completed from the RTL.
     - The four-state check with them at X: to run.
