Memory BIST on the netlists
===========================

Written by ``checks/report_excerpts.py`` from the simulation folders ``build/checks/bist_gates_final``, ``build/checks/bist_gates_final_stuck_bit`` of run release-1.3 at commit ``b0915b1``.

The testbench starts BIST on all six partitions from APB, polls ``MBIST_STATUS``, reads each partition's ``STATUS`` and the TAP's MBIST register, with ``test_mode`` and ``scan_en`` low. The runs took the netlists ``bev_partition.v`` (final), ``bev_pool.v`` (final) and the project's macro models. A partition passes with ``MBIST_DONE`` set and ``MBIST_FAIL`` clear.

==========  ====================  ====  ========  ======  ============  ============  ======
Run         Start state           Exit  Time (s)  Cycles  MBIST_STATUS  TAP register  Result
==========  ====================  ====  ========  ======  ============  ============  ======
four_state  unknown (four-state)  0     5.4       2079    0x00000002    0x0004        PASS
random_1    random, seed 1        0     223.2     2079    0x00000002    0x0004        PASS
==========  ====================  ====  ========  ======  ============  ============  ======

Each partition's ``STATUS`` after BIST, by run (four_state, random_1):

=========  ===============  ===============
Partition  four_state       random_1
=========  ===============  ===============
u_part0    0x00000201 pass  0x00000201 pass
u_part1    0x00000201 pass  0x00000201 pass
u_part2    0x00000201 pass  0x00000201 pass
u_part3    0x00000201 pass  0x00000201 pass
u_part4    0x00000201 pass  0x00000201 pass
u_part5    0x00000201 pass  0x00000201 pass
=========  ===============  ===============

The fault run took macro models that differ from the passing ones as follows, on the final netlists::

  fakeram7_64x256.sv: -        mem[addr_in] <= wd_in;
  fakeram7_64x256.sv: +        mem[addr_in] <= (addr_in == 6'd37) ? (wd_in | (256'd1 << 141)) : wd_in;

==========  ====================  ====  ============  ============  ====================================================  ================
Run         Start state           Exit  MBIST_STATUS  TAP register  Partitions failing                                    Result
==========  ====================  ====  ============  ============  ====================================================  ================
four_state  unknown (four-state)  1     0x00003f06    0x07ec        u_part0, u_part1, u_part2, u_part3, u_part4, u_part5  FAIL as required
random_1    random, seed 1        1     0x00003f06    0x07ec        u_part0, u_part1, u_part2, u_part3, u_part4, u_part5  FAIL as required
==========  ====================  ====  ============  ============  ====================================================  ================

Every fault run exited with an error.
