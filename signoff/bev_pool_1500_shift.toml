# Engine top level, 1.5 GHz speed grade, in shift: power and IR drop at shift activity
# Every check of the top runs from its main configuration. This one takes the
# power of the bench's shift run over its second half, in which the chains
# shift an alternating pattern so that every flop toggles on every shift
# edge, for the shift IR check.
include = "signoff/bev_pool_1500.toml"

[power]
mode = "shift"
# The core clock runs at the shift period, as the mode signs it off.
workload = "test=shift +period_ns=5"
from_ns = "shift_toggle_from_ns"
to_ns = "shift_toggle_to_ns"

# Each partition counts with the power of its own shift run (the speed
# grade's partition configuration in shift, 46.2 mW in run
# partition_1500-trial-7), since a hardened block otherwise counts with its
# main run's functional power.
macro_mw.bev_partition = 46.2
