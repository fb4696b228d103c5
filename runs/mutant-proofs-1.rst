Mutant proofs (run mutant-proofs-1, commit ead836b)
===================================================

Under the release bars of 1.1 three mutants survived the bench: partition
mutants 11 and 108 and top mutant 5. Top mutant 20, the core side's copy of
``presetn`` stuck high, is caught by the bench case of ``9ee4660``, which the
release run of 1.2 counts (``runs/release-1.2.rst``). For each of the three
we read what the mutation changes and looked for a behaviour at the ports or
the registers that the specification defines and the mutant alters. None
exists, so each is proved equivalent at the ports of the module it lies in,
and the design and the bench are unchanged.

=======  =====================================  ====================================================
Mutant   Change                                 Why no port can see it
=======  =====================================  ====================================================
11       Group 1's lane clock gate opens with   The lane registers have no reset. Every slice starts
         ``enable | rst_n``: always open after  with a load at row 0 and its steps run back to back
         reset, closed in reset                 with the gate open in both, so ``acc_data`` differs
                                                only while ``acc_valid`` is low, which the ray
                                                writer never reads
108      ``beat`` is cleared in MERGE on the    Outside SEND ``beat`` is 0 or 6 in both, which
         way back to REQUEST                    select the same run word, and every entry into
                                                SEND clears it
5        ``fifo_has_beat[5]`` stuck at 1        Merge stage 2 locks to FIFO 5 only when it holds a
                                                whole 6-beat record, so it is never locked to it
                                                empty
=======  =====================================  ====================================================

How they are proved
-------------------

``make mutant-proofs`` patches a copy of ``rtl/`` in the build folder, so no
mutated RTL is committed, and runs SBY (k-induction) on a miter of each
module against its patched copy. Every port of the module is asserted equal
in every cycle, with the invariants that make the induction close asserted
and proved alongside. ``tests/mutant_proofs/partition/README.rst`` and
``tests/mutant_proofs/top/README.rst`` give the miters, the invariants and
the reasons a module's ports are enough. The equivalence checker of the
project's netlist checks was tried first and ended inconclusive on all three
(``tools/README.rst``, section Mutant proofs).

Top mutant 5 needs the partitions' record protocol, so it has three proofs:
the lock property on the design behind six senders of 6-beat records, the
miter under that property, and a proof that the resampler's record pins keep
the senders' rules. Two links are argued and not proved: the ``rec_*`` pins
run straight from the resampler through ``bev_partition`` and ``bev_pool`` to
the merge, and a partition and the merge leave reset on the same edge.

Results
-------

A clean clone of ``ead836b`` ran ``make mutant-proofs mutant-proofs-fault``
beside the release run of 1.2, one proof after another, in 20 min 29 s::

  mutant11 (prove) with mutant11.patch: sby exit 0 after 209 s
  mutant108 (prove) with mutant108.patch: sby exit 0 after 199 s
  mutant proofs (partition): 2 passed, 0 failed
  PASS lock: [rec_merge_lock_prove] DONE (PASS, rc=0)
  PASS merge_equivalence: [rec_merge_miter_prove] DONE (PASS, rc=0)
  PASS resampler_records: [resampler_records_prove] DONE (PASS, rc=0)
  mutant proofs top: 3 passed, 0 failed

Each fault run takes a change that does show at a port, and must fail at a
port assertion or at the named property, or its target fails::

  Assert failed in mac_writer_miter: mac_writer_miter.sv:232: assert (golden_depth_rd_en == mutant_depth_rd_en);
  mutant11 (fault) with fault11.patch PASS (the proof fails at a port)
  Assert failed in resampler_miter: resampler_miter.sv:170: assert (golden_rec_tdata == mutant_rec_tdata);
  mutant108 (fault) with fault108.patch PASS (the proof fails at a port)
  PASS lock_long_records: fails as expected: rec_merge_lock.lock_record at rec_merge_lock.sv:126.7-126.61 step 25
  PASS merge_equivalence_unlocked: fails as expected: rec_merge_miter.registers_equal at rec_merge_miter.sv:163.5-163.43
  PASS resampler_long_records: fails as expected: resampler_records.record_length at resampler_records.sv:98.7-98.93 step 33

The faults are a depth read request held high in reset (mutant 11's miter),
a ``beat`` that resets to 1 (mutant 108's), senders of 9-beat records (the
lock proof), the miter without the lock property, and a 9-beat record rule
(the resampler proof). A check that times out, ends undecided or prints no
result fails. CI runs both targets beside the top's tree.

What the proofs do not cover
----------------------------

* The claims hold in functional mode, with ``scan_en`` and ``test_mode`` at
  0. With ``scan_en`` high every clock gate opens, and with ``scan_en`` free
  the equivalence checker reported a port difference for mutant 5. The specification uses
  ``scan_en`` only in shift mode.
* Both copies of each miter power up alike, and the claims start after the
  first reset.
* Mutant 11's proof cuts the 96 lane multipliers free and assumes only that
  equal operands give equal products in both copies.
* The clock gates are the bench's cell model (``tb/kit_cells.sv``).
* Mutant 5's fault run on the miter is an induction counterexample from an
  unreachable state, not a trace from reset. A bounded run from reset with
  9-beat senders reached step 21 of about 45 in 5 minutes and was left out.
* The patches were written from the sign-off command's description of each
  mutant. They were not compared with its mutated netlist.
