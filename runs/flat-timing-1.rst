Engine flat timing across the hierarchy (flat-timing-1)
=======================================================

``make flat-timing`` times the whole engine flat: the top netlist and six
copies of the routed partition netlist, each with its own parasitics, under
the top's SDC alone, since the partition pins are internal there. It runs
one router session for each mode and corner (func and shift, at SS and FF)
and judges setup and hold at both corners, with the derates and uncertainty
of the SDC. Besides the design's WNS and TNS it prints the worst path into a
partition, out of a partition and inside one, and writes every such path in
full to ``build/flat/TOP/flat_MODE_CORNER.rpt``. A session takes about 25 s
and 2 GB on 4 threads for 376,000 cells.

The check fails on a missing input, a partition that links to anything but
its netlist, a cell in no library, more than 10 loaded drivers without
parasitics, a SPEF that does not fit its instance, or any negative slack.
Every run also repeats func at SS with a partition SPEF that does not exist,
and must fail there::

  FLAT FAIL func SS: missing input build/flat/final/missing.spef
  FLAT fails on missing parasitics, as it must

Two more bad inputs were tried by hand on the estimated top. Without the
64x256 macro's library the top does not link (``FLAT FAIL func SS: the top
does not link, a cell is in no library``). A partition SPEF with 50 nets
taken out gave ``300 drivers with loads lack parasitics`` and failed. About
2,080 drivers have no parasitics in every run, but none of them has a load
(unused carries of adders and repair buffers left without loads), so they
are counted apart.

Inputs
------

The first run (``FLAT_TOP=estimate``) came before the top was routed. ``make
flat-estimate`` copied the top's global-route database (written 2026-12-23
00:37:03), wrote its netlist without taps and fillers, and wrote parasitics
estimated from the global routes that the database keeps. Its top figures
are therefore estimates. The second run (``FLAT_TOP=final``, the default)
took the routed top, ``final/bev_pool.v`` and ``final/bev_pool_SS.spef`` and
``_FF.spef`` of 01:06 (sha256 ``87b01d63...`` and ``037a9ca5...``), which
hold one extraction for all corners. Both runs take the routed partition
(``final/bev_partition.v``, ``affdb30e...``) with the SPEF of its views step
(``acc67bb4...``), which also has the same RC at every corner.

Results
-------

=============================  ============  ============
Figure                         estimated     routed top
=============================  ============  ============
func SS setup WNS              -146.4 ps     -118.3 ps
func SS setup TNS              -47,918.3 ps  -9,246.3 ps
func SS hold WNS               +18.5 ps      +2.4 ps
func FF setup WNS              +52.6 ps      +67.4 ps
func FF hold WNS               +6.1 ps       -3.1 ps
shift SS setup WNS             +595.5 ps     +591.3 ps
shift SS hold WNS              -133.5 ps     -134.1 ps
shift FF setup WNS             +669.9 ps     +668.1 ps
shift FF hold WNS              -72.6 ps      -68.0 ps
into a partition, setup SS     -62.0 ps      +3.3 ps
out of a partition, setup SS   -83.2 ps      -94.2 ps
into a partition, hold FF      +20.8 ps      -3.1 ps
out of a partition, hold FF    +12.6 ps      +20.4 ps
inside a partition, setup SS   +13.4 ps      +13.4 ps
inside a partition, hold FF    +6.1 ps       +6.1 ps
=============================  ============  ============

Boundary rows are from func, where they are worst. In shift every
boundary path holds (+12.4 ps hold at FF, +884.2 ps setup at SS on the
routed top).

Inside the partitions the flat figures are the partition's own: +13.4 ps
setup and +6.1 ps hold, as in its routed run (partition-route-5), on the
same paths in all six copies. So the partition's clock tree, its
parasitics and the stitching of its SPEF into the top's all come through.

On the routed top, four things fail. The worst setup path is the top's own
record port, from ``m_rec_tready`` to ``u_rec_merge.gen_stage[2].main_valid``
(-118.3 ps), which the top's own sign-off sees too. Out of a partition, the
configuration port misses setup because its capturing flop is one of the
earliest in the top's tree while the launching flop in the partition is
late::

  u_part1/u_part_regs.cfg_rvalid$_DFF_P_/CLK      706.1   (launch)
  u_regs.access_state[1]$_DFFE_PP_/CLK            544.9   (capture, next edge less the period)
                                                  -94.2   slack (VIOLATED)

Into a partition, hold misses at FF from the column distribution into
``u_part1``, whose flop gets its clock 89 ps after the launching one (318.7
against 407.3 ps). The partition pins lead the top by the partition's
insertion delay at SS alone, and at FF that lead no longer matches::

  u_col_dist.gen_stage[1].main[44]$_DFF_P_/CLK     318.7
  u_part1/u_col_in.beat_data[33]$_DFF_P_/D         416.0
  u_part1/u_col_in.beat_data[33]$_DFF_P_/CLK       407.3
                                                   -3.1   slack (VIOLATED)

In shift the misses are scan hops inside the top, from core-side flops into
APB-side flops behind pclk's mux, whose shift clock comes 181 ps later at SS
and 96 ps later at FF::

  u_apb_bridge.result_rdata[27]$_DFFE_PP_/CLK      577.1
  u_apb_bridge.prdata[6]$_DFFE_PP_/SI              633.4
  u_apb_bridge.prdata[6]$_DFFE_PP_/CLK             758.5
                                                 -134.1   slack (VIOLATED)

Hold at SS is judged as well as at FF, since the specification asks for
hold at both, and in shift it is the worse corner.

What was not run
----------------

TT was not timed. The top and partition SPEF each hold one extraction for
all corners, so only the libraries change between SS and FF.
