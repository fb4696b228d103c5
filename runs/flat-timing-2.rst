Engine flat timing on bev_pool-final-5 (flat-timing-2)
======================================================

``make flat-timing`` on the top of bev_pool-final-5 (netlist sha256
``cbf1243c...``) with the routed partition of partition-ir-1, six copies,
each with its own parasitics. Two things changed in the check since
flat-timing-1. In shift the scan flops take SI, and the router's timer still
checks hold at their D pins, where sign-off's timer follows the cells' own
conditions; those checks are now left out in shift. The shift SDC counts the
chain inputs from the mean arrival of the partitions' registers when it is
read flat, where the first version named a module pin and could not be read.

=====  ======  ==========  ==========  =========
Mode   Corner  Setup WNS   Setup TNS   Hold WNS
=====  ======  ==========  ==========  =========
func   SS      -166.8 ps   -5.38 ns    +12.2 ps
func   FF      +7.7 ps     0           +6.1 ps
shift  SS      +587.3 ps   0           +12.2 ps
shift  FF      +665.7 ps   0           +6.1 ps
=====  ======  ==========  ==========  =========

The worst setup path is the port stage's output register to ``m_rec_tdata``
(``gen_main_slice[3].slice_bits[139]`` to ``m_rec_tdata[121]``). Flat, the
output budget counts from the mean arrival over the partitions' registers as
well as the top's, which lies later than the top's alone, so this path reads
worse than in the top's own sign-off. Paths out of a partition read -12.9 ps
at worst (``u_part1`` ``rec_tvalid`` into the merge FIFO's count), paths into
one +51.0 ps, and paths inside one +16.9 ps setup and +12.2 ps hold, the
partition's own figures. The shift hold misses of flat-timing-1 (-134.1 ps,
scan hops into the APB side) are gone. Flat timing still fails at func SS
and stays listed in the open items.
