Targets outside sign-off on both routed levels (targets-2)
==========================================================

``make targets`` on the partition of partition-ir-1 and the top of
bev_pool-final-5, both routed. The check first failed, as it must, on a copy
of the partition's DEF with one signal wire moved to M7. Every target passes::

  PASS  slvt-logic      17.01% (9221 of 54205), limit at most 32%          partition
  PASS  utilization     69.13% = (7996.1 cells with taps + 19034.4 macros) / 39099.6 core um2
  PASS  signal-layers   highest M6 over 60926 routed nets, limit M1 to M6  partition
  PASS  slvt-logic      20.46% (15389 of 75223), limit at most 32%         top
  PASS  channels        widest 9.990 um of 7, limit at most 10 um
  PASS  signal-layers   highest M7 over 77520 routed nets, limit M1 to M7  top
  PASS  supply-mesh     VDD and VSS both on M8 and M9, required

=================  ===========  ==========
Figure             Partition    Top
=================  ===========  ==========
SLVT, logic cells  17.01%       20.46%
SLVT, all cells    14.58%       17.61%
Utilization        69.13%       82.24% (no limit)
Widest channel                  9.990 um
Signal layers      M1 to M6     M1 to M7
Supply layers      M1 to M6     M1 to M9
=================  ===========  ==========

The partition's SLVT share rose from 13.96% (targets-1) with the new grid's
placement, and its utilization from 69.08%. We read the specification's 66%
utilization as a floor set by die cost, as in targets-1.
