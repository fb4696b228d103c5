Static IR drop
==============

Written by ``checks/report_excerpts.py`` from the sign-off runs ``build/signoff/bev_partition``, ``build/signoff/bev_partition_shift``, ``build/signoff/bev_pool_eco2``, ``build/signoff/bev_pool_eco2_shift`` of run release-1.3 at commit ``b0915b1``.

Worst static drop on each rail, from the solver's node voltages (``ir/NET.voltage.csv``), checked against its log and the sign-off item. A drop is counted from the supply for VDD and from 0 V for VSS, and the percentage is of the supply. The limits are the level's share of the specification's drop at the workload's power.

=============  =====  ===  ==========  =========  ========  =========  ======  ==============================================
Level          Mode   Net  Power (mW)  Drop (mV)  Drop (%)  Limit (%)  Result  Worst node (um)
=============  =====  ===  ==========  =========  ========  =========  ======  ==============================================
bev_partition  func   VDD  88.1        3.0        0.43      0.8        PASS    ``u_angle_table.u_table.u_macro`` (10.5, 23.4)
bev_partition  func   VSS  88.1        2.8        0.40      0.8        PASS    ``u_angle_table.u_table.u_macro`` (10.5, 23.0)
bev_partition  shift  VDD  44.2        1.0        0.14      0.8        PASS    ``load_slew11512`` (119.4, 139.6)
bev_partition  shift  VSS  44.2        0.9        0.13      0.8        PASS    ``rebuffer5302`` (119.4, 143.1)
bev_pool       func   VDD  544.6       8.8        1.26      1.6        PASS    ``u_part3`` (136.1, 308.2)
bev_pool       func   VSS  544.6       9.2        1.31      1.6        PASS    ``u_part5`` (660.5, 307.8)
bev_pool       shift  VDD  274.3       4.4        0.63      1.6        PASS    ``u_part3`` (136.1, 308.2)
bev_pool       shift  VSS  274.3       4.6        0.66      1.6        PASS    ``u_part5`` (660.5, 307.8)
=============  =====  ===  ==========  =========  ========  =========  ======  ==============================================

The power of each run, as the sign-off command measured it:

=============  =====  ==========  ===========================  =====  ======  ==========
Level          Mode   Power (mW)  Bench run                    Mode   Corner  Supply (V)
=============  =====  ==========  ===========================  =====  ======  ==========
bev_partition  func   88.1        ``test=workload``            func   TT      0.7
bev_partition  shift  44.2        ``test=shift +period_ns=5``  shift  TT      0.7
bev_pool       func   544.6       ``test=workload``            func   TT      0.7
bev_pool       shift  274.3       ``test=shift +period_ns=5``  shift  TT      0.7
=============  =====  ==========  ===========================  =====  ======  ==========

At the top the solver gives each partition one node, at its centre. Drop in mV:

=====  ===  =======  =======  =======  =======  =======  =======  =========
Mode   Net  u_part0  u_part1  u_part2  u_part3  u_part4  u_part5  Top cells
=====  ===  =======  =======  =======  =======  =======  =======  =========
func   VDD  8.6      4.3      7.1      8.8      4.2      7.0      5.7
func   VSS  7.4      7.4      9.0      7.6      7.3      9.2      5.6
shift  VDD  4.3      2.1      3.5      4.4      2.1      3.5      2.9
shift  VSS  3.7      3.7      4.5      3.8      3.6      4.6      2.6
=====  ===  =======  =======  =======  =======  =======  =======  =========

.. figure:: ir_bev_pool_func_VDD.png

   Top, func, VDD: worst drop in each 2 um square, from 0 mV (blue) to 9.2 mV (red), as in the bar below the map. Grey squares hold no node. The solver gives each partition one node at its centre, drawn as a framed square.

.. figure:: ir_bev_pool_func_VSS.png

   Top, func, VSS: worst drop in each 2 um square, from 0 mV (blue) to 9.2 mV (red), as in the bar below the map. Grey squares hold no node. The solver gives each partition one node at its centre, drawn as a framed square.

.. figure:: ir_bev_pool_shift_VDD.png

   Top, shift, VDD: worst drop in each 2 um square, from 0 mV (blue) to 4.6 mV (red), as in the bar below the map. Grey squares hold no node. The solver gives each partition one node at its centre, drawn as a framed square.

.. figure:: ir_bev_pool_shift_VSS.png

   Top, shift, VSS: worst drop in each 2 um square, from 0 mV (blue) to 4.6 mV (red), as in the bar below the map. Grey squares hold no node. The solver gives each partition one node at its centre, drawn as a framed square.
