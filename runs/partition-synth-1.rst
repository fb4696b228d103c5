Camera partition, trial synthesis (partition-synth-1)
=====================================================

Full-size synthesis of ``bev_partition`` at the slow corner, with LVT and SLVT
cells, every RTL register kept and the SRAM macros as black boxes. LANES was
set to each of its three values in a scratch copy of the package only.

=====  ======  =====  ==================  ===========  ===========  ===============  =====
LANES  Cells   Flops  Buffers, inverters  Other logic  Clock gates  Cell area (um2)  SLVT
=====  ======  =====  ==================  ===========  ===========  ===============  =====
16     28,611  6,648  6,302               15,630       18           4,220            15.7%
32     36,112  7,689  7,229               21,161       20           5,193            17.8%
48     42,742  8,736  8,315               25,656       22           6,126            17.4%
=====  ======  =====  ==================  ===========  ===========  ===============  =====

Cells include the 13 macros. The plan takes the LANES value nearest 50,000
cells that stays under 110,000, which is 48, and the package was set to 48.
Synthesis estimated every value to meet 740.7 ps with 1 to 2 ps to spare, on
the MAC array's accumulate loop. Each run took about 5 s on 8 threads.

With the slew limit of the later constraints and high effort (see
partition-place-4) the 48-lane netlist has 40,702 cells, 19.2% of them SLVT.
