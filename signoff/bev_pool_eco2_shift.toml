# Engine top level after ECO 2, in shift: power and IR drop at shift activity
# As for release 1.0's top (its shift configuration says why).
include = "signoff/bev_pool_eco2.toml"

[power]
mode = "shift"
workload = "test=shift +period_ns=5"
from_ns = "shift_toggle_from_ns"
to_ns = "shift_toggle_to_ns"
macro_mw.bev_partition = 44.2
