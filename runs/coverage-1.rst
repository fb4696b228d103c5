Line and branch coverage of both levels (coverage-1)
====================================================

Sign-off's coverage check ran on the top (``bev_pool``) and on the partition,
which is measured where it stands in the top bench (``bev_tb.dut.u_part0``).
Both levels passed the 90% bars from the start, so the work went into what the
runs left unreached. Each hole was either reached from the ports with a new
check, or shown to be unreachable at the specification's clocks and excluded
with its reason. The runs are ``--only coverage`` with 2 cores, and the
figures below come from their reports.

========= ======== ======================= ============================= ========================================
Level     Kind     Before (part-0, pool-0) New stimulus (part-1, pool-2) With exclusions (part-final, pool-final)
========= ======== ======================= ============================= ========================================
partition lines    98.68% (600 of 608)     99.67% (606 of 608)           100% (606 of 606)
partition branches 98.03% (249 of 254)     99.61% (253 of 254)           100% (253 of 253)
top       lines    98.44% (1,073 of 1,090) 99.63% (1,089 of 1,093)       100% (1,088 of 1,088)
top       branches 95.36% (493 of 517)     99.23% (517 of 521)           100% (512 of 512)
========= ======== ======================= ============================= ========================================

The top's counts moved between the runs because changes to ``bev_rec_merge``
landed beside this work. The last column (on the final bench) counts no excluded point, so 1 point of the partition and 5
of the top are left out.

What was unreached and what the bench now does
-----------------------------------------------

The runs keep their names, and no run was added to sign-off.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Unreached
     - Run
     - Added stimulus and check
   * - ``bev_tap`` Pause-IR, Pause-DR, both Exit2 states, Capture-IR to
       Exit1-IR
     - bist
     - IR and DR scans that stop in Pause, IDCODE read in two halves across
       Pause-DR, and an IR scan with no shift, which must load the captured
       0001 (IDCODE). TDO is compared on every step, and must be 0 outside
       the shift states.
   * - ``bev_mbist_ctrl`` TAP start while BIST runs
     - bist
     - A TAP start during a BIST started from APB is refused: REFUSED rises
       while RUNNING is still high, the run ends with MBIST_STATUS 0xA, and
       the TAP register shows REFUSED and DONE.
   * - ``bev_part_mbist`` a failing read
     - shift
     - BIST started from APB in test mode with ``scan_en`` low. Test mode
       blocks every chip enable, so every partition must fail
       (MBIST_STATUS 0x3F06, STATUS MBIST_DONE and MBIST_FAIL, the TAP's
       fail vector 0x3F), and angle entries written before test mode must
       read back unchanged after it.
   * - ``bev_part_regs`` overflow count, ``bev_ray_buffer`` second entry of
       the column tag queue
     - errors
     - Three columns of camera 0 with the record port held. The second
       column's bin 0 is written while the first column's tag is still
       queued, and both banks stay full. We then enable partition 0 and start
       a record in each of the 13 cycles before ``s_col_free[0]`` falls.
       Every record must be counted exactly once, as a discard or an
       overflow, at least one as an overflow, and none stored. The held
       columns then leave whole.
   * - ``bev_regs`` carry of the split error counter
     - errors
     - 65,537 one-beat records with TDEST 7 take BAD_DEST_COUNT through
       0xFFFE, 0xFFFF, 0x10000 and 0x10001, each read back.
   * - ``bev_regs`` partition access waiting for the bus
     - regs
     - With a 40 ns core clock, partition STATUS reads run back to back while
       TAP starts are checked and refused (partition 5 enabled). The reads
       must return their own values, and MBIST_STATUS must end at REFUSED
       only.

The errors run found overflows for records started 2 to 6 cycles before the
fall::

  s_col_free[0] falls 36 cycles after the enabling write starts
  record started 6 cycles before the fall of s_col_free: overflow
  ...
  record started 2 cycles before the fall of s_col_free: overflow

Exclusions
----------

These are ``[[coverage.exclude]]`` entries in both sign-off configurations
(the partition's only has the first).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Point
     - Reason
   * - ``bev_resampler`` state default arm
     - The 3-bit state has six codes, each with its own arm. Only the two
       unused codes reach the default, and no input leads there from reset.
   * - ``bev_col_dist`` stage skid load (line 260, both arms)
     - A stage holds its main register only while its partition's registered
       ``col_tready`` is low. That is high from the first cycle after reset
       until the next core reset, which clears the stage on the same edge.
       A record also starts only after ``col_free``, which rises later.
   * - ``bev_apb_bridge`` idle pclk side waiting for ack to fall (line 96)
     - At the specification's clocks the core lowers ack within 5 pclk cycles
       of presetn falling, before the shortest presetn (4 cycles) and its
       2-cycle release have passed. It is reached only with a slow core
       clock, where it shows the fault below.

A fault in the APB bridge with a slow core clock
------------------------------------------------

To reach the bridge's line 96 we ran the presetn sweep of the resets run with a
40 ns core clock. The first read after presetn then came back OKAY with 0, for
presetn 15.0 to 22.5 pclk cycles into a 25-cycle write::

  with a 40.0 ns core clock an engine register write takes 25 pclk cycles
  ERROR ... presetn 15.0 pclk cycles into a write with a slow core: next read gave status 0, 0x00000000 (old 2, new 1)
  ...
  ERROR ... presetn 22.5 pclk cycles into a write with a slow core: next read gave status 0, 0x00000000 (old 2, new 1)

A waveform of the bridge showed the cause. presetn falls just after the core
side has taken the write's req. The pclk side drops req, and after presetn it
sees ack low, so it raises req for the read. The core side, still busy with
the write, never sees the one-cycle drop of req, so it raises ack with the
write's result. The pclk side ends the read with that result, and the read is
never performed. The specification says that the first access after presetn is
served, with extra wait states if the core side is still finishing.

At the specification's clocks the core answers within a few ns, well inside
presetn, so sign-off's runs cannot meet this. The RTL is left as it is. The
sweep stays in the bench as ``+test=apb_slow_core``, outside sign-off's runs,
and ``tb/run.sh`` runs it as a listed miss that fails ``make bench`` once it
passes. A fix could let the pclk side start a request only while the core
side shows itself idle with req low (a synchronized copy of that state, in
addition to ack).

Checks seen to fail
-------------------

Each new check was run once against a scratch copy of the RTL with one fault
for each: the counter carry one event late, Pause-DR leaving on TMS low, the
chip enables left open to BIST in test mode, no refusal of a TAP start while
BIST runs, and no overflow count. Every one of them failed its run, for
example::

  ERROR ... BAD_DEST_COUNT at the carry: read 0x00000000 ... expected 0x00010000
  ERROR ... no record started 0 to 12 cycles before the fall of s_col_free was dropped as an overflow
  ERROR ... IDCODE read with a pause: tdo gave ...0011001000... over 41 steps, expected ...0011100000...
  ERROR ... MBIST_STATUS 0x00000001 after a TAP start during BIST, expected RUNNING and REFUSED
  ERROR ... MBIST_STATUS after BIST in test mode 0x00000002, expected DONE and FAIL in all six partitions
  ERROR ... after BIST and shift in test mode: partition 0 angle word 0: read 0x00000000 ... expected 0xcaa50020

The check that a BIST run lasts at least 1,920 cycles (added for mutant 97,
below) is seen to fail by that mutant.

Mutants and run time
--------------------

``--only bench,mutants`` on the final bench (runs mut-part and mut-pool):

========= ===================== ======================= ==========================
Level     All (bar 85% of 30)   Control (bar 70% of 20) Simulation of the 8 runs
========= ===================== ======================= ==========================
partition 29 of 30              17 of 20                14.4 s
top       27 of 30              20 of 20                13.8 s
========= ===================== ======================= ==========================

A first draw on the partition left mutant 97 (``seq_addr == 7'd0`` stuck at 1
in ``bev_part_mbist``, which cuts the descending March elements to one
address). The bist run now reads RUNNING 1,800 cycles after an accepted start,
since the specification gives at least 1,920 cycles for a run, and catches it.
The survivors left are these.

* Partition 94, the fail bits of the 64x256 pass stuck at 0. Only a macro
  that fails while the angle table passes shows it, which no port can make.
  The stuck-bit fault patch of sign-off's fault check is that case.
* Partition 11, a lane clock gate that stays open out of reset, partition 108,
  extra clears of the record beat counter outside SEND, and partition 110,
  reads of the column-buffer bank that is not being read. None of them
  reaches an output.
* Top 4 (angle-table pass also enabling the 64x256 macros, which end at zero
  either way) and top 10 (one macro's mismatch stuck at 0, the same class as
  partition 94), and top 5 in ``bev_rec_merge``, which was being changed
  beside this work.

The bench's runs took 12.9 s together in ``tb/run.sh``.

Not checked here: the bench in a four-state simulator, and the netlist runs
(gatesim).
