Speed grade's partition, first whole sign-off (partition_1500-record-1)
=======================================================================

The partition of partition_1500-trial-7 (commit ``1fa6fdf``, rebuilt
identical by CI on ``fc9567a``) went through a whole ``signoff run`` of
``signoff/bev_partition_1500.toml``. A first run failed only at the record
check, since the speed grade had no figures in ``runs/signoff.csv``. Run again
with ``--record``, it gave::

    SIGNOFF PASS bev_partition_1500: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The release bars were not applied.

==========================  ==================================================
Figure                      partition_1500-record-1
==========================  ==================================================
Setup, func SS              +15.3 ps (``feature[0]`` to ``product[13]``)
Hold, func FF               +5.9 ps (``col_tdata[166]`` into ``u_col_in``)
Power, workload at TT       94.2 mW
Static drop                 0.48% VDD, 0.44% VSS (at most 0.8%)
Cells synthesized           45,318
Die                         42,233 um2 (at most 42,700)
Cell area routed            8,803.5 um2 on a core of 40,438.6 um2
Mutants                     29 of 30 and 20 of 20 caught
==========================  ==================================================

Mutant 6 survives: the clock gate of ``merge_sum``'s group 5 held open, so
that the group loads in every cycle and not only in the cycle with
``rd_valid``. ``merge_sum`` is read only in MERGE, the cycle after it loads,
so it likely changes nothing at the pins, but no proof or test of that has
been made yet. It is listed as open.

Not run: the shift configuration as a whole (its power and IR checks ran on
trial-7: 46.2 mW), the release bars, the project's netlist checks on the
speed grade (scan shift, memory BIST, four-state reset), and the hand-off
views.
