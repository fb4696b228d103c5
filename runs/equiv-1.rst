Equivalence of the last netlists with the RTL (equiv-1)
=======================================================

``make equiv-partition`` and ``make equiv-pool`` prove the last netlist of each
level equal to a reference read from its RTL. The netlist's registers need not
pair one to one with the RTL's, and every power-up state of the netlist has to
act as some state of the RTL. Both sides leave out ``scan_out``, and
``scan_en`` and ``test_mode`` are held low, since the scan ports are inserted
in layout. The SRAMs in the partition and the six partitions at the top are
compared at their pins. Where a case in the RTL leaves its default open, the
netlist may take any value. The top has six clocks, so glitches on clocks and
resets and clock crossings are not judged there.

Synthesis now also writes its inner stages, which guide the proof. Both
synthesized netlists came out byte-identical to the ones that the layouts were
built from, and so did every report apart from CPU time and peak memory:

==============  ==================================================================
Netlist         SHA-256 before and after
==============  ==================================================================
bev_partition   ``5c72a1dcb8e307b49774b2f234093ed1bb0e9eb96eb3633474ab39af65de8e21``
bev_pool        ``9332683bb0a6f8e94817fc055a9c63f4498c6135457ef4405559586c5926c355``
==============  ==================================================================

The partition's final netlist (routed, scan chains stitched) is proved. The
top's final netlist did not exist yet, so its check ran on a netlist that the
router wrote from the global-route database (``EQUIV_POOL_STAGE=5_1_grt``),
and there it fails. Every run used 4 threads.

=================================  =========  ==============  =========  ======  =======
Netlist                            Instances  Result          Wall time  Memory  Outputs
=================================  =========  ==============  =========  ======  =======
partition, final                   54,435     equivalent      14 s       1.3 GB  311
partition, one gate changed        54,435     not equivalent  45 s       1.5 GB  311
top, synthesized                   32,737     equivalent      13 s       1.6 GB  318
top, after floorplan               37,194     equivalent      16 s       1.6 GB  318
top, after placement               50,789     equivalent      16 s       1.6 GB  318
top, after clock tree              54,342     not equivalent  70 s       1.7 GB  318
top, after global route            59,953     not equivalent  64 s       1.6 GB  318
top, global route, one pin mended  59,953     equivalent      14 s       1.7 GB  318
=================================  =========  ==============  =========  ======  =======

Instances include the macros and the partitions, and from the floorplan on
the top's 4,398 tap cells. Beside the outputs, 3,254 SRAM pins were compared
at the partition and 1,932 partition pins at the top. The top's rows from the
synthesized netlist to the clock tree, and the mended one, were run by hand
with the same job on netlists that the router wrote from each stage's
database.

The top's fault
---------------

The difference appears with the clock tree stage, and a comparison of the
placed and clock-tree netlists found a single moved input.
``flow/bev_pool/scan_reorder.tcl`` finds the end of each scan segment by
walking back from ``scan_out`` to the first buffer whose input a scan flop
drives, and moves that buffer to the new last flop. On segment 15 that buffer
(``load_slew120642`` at placement) was a repair buffer that also fed the
functional input C1 of ``_42480_`` (OA332), which builds
``u_rec_merge.gen_stage[2].main[272]`` and ``skid[272]``. After reordering it
reads ``u_rec_merge.gen_fifo[5].gen_entry[0].entry[3]`` in place of
``entry[269]``. With that single pin connected back to ``entry[269]``, the
global-route netlist is proved. The walk has to stop at the first net with a
load outside the scan path, or the reorder must give the scan path a buffer of
its own. That script lies outside this change, so the top stays a listed miss
until it is fixed and the top is laid out again.

Fault and failure checks
------------------------

``make equiv-fault`` changes ``_47109_`` from OR2 to AND2 in a copy of the
partition's netlist. The check fails on it with a difference at an address pin
of the angle table SRAM, and the target passes only on that failure.
``EQUIV_FAULT=1`` does the same to either level's check. A budget of 3 s
(``EQUIV_BUDGET_S=3``) ended without an answer and failed. A missing netlist
or missing synthesis stages stop the target before the proof. The outer time
limit, which only catches a checker that overruns its own budget, was not
seen to fire.
