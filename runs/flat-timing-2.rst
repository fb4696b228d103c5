Engine flat timing on bev_pool-final-5 (flat-timing-2)
======================================================

``make flat-timing`` on the top of bev_pool-final-5 (netlist sha256
``cbf1243c...``) with the routed partition of partition-ir-1, six copies,
each with its own parasitics. The shift SDC now counts the chain inputs from
the mean arrival of the partitions' registers when it is read flat, where the
first version named a module pin and could not be read there.

=====  ======  ==========  ==========  =========
Mode   Corner  Setup WNS   Setup TNS   Hold WNS
=====  ======  ==========  ==========  =========
func   SS      -166.8 ps   -5.38 ns    +12.2 ps
func   FF      +7.7 ps     0           +6.1 ps
shift  SS      +587.3 ps   0           -148.1 ps
shift  FF      +665.7 ps   0           -73.8 ps
=====  ======  ==========  ==========  =========

The worst setup path is the port stage's output register to ``m_rec_tdata``
(``gen_main_slice[3].slice_bits[139]`` to ``m_rec_tdata[121]``). Flat, the
output budget counts from the mean arrival over the partitions' registers as
well as the top's, which lies later than the top's alone, so this path reads
worse than in the top's own sign-off. Paths out of a partition read -12.9 ps
at worst (``u_part1`` ``rec_tvalid`` into the merge FIFO's count), paths into
one +51.0 ps, and paths inside one +16.9 ps setup and +12.2 ps hold, the
partition's own figures.

In shift the worst hold paths run from clk's registers into pclk's in the
APB bridge (``u_apb_bridge.blocked`` to ``u_ack_sync.meta[0]`` at D), which
meet on one shift clock and come about 180 ps apart in the tree. A first
version of this run left out hold at the scan flops' D pins in shift, on the
belief that sign-off does the same because ``scan_en`` is high there; the
top's sign-off (run bev_pool-signoff-full-3) times them and reads -141.9 ps
at SS and -70.0 ps at FF, close to the -148.1 and -73.8 ps here, so the check
times them again. Flat timing fails at func SS and in shift, and stays
listed in the open items.
