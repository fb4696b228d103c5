# Camera partition in shift: power and IR drop at shift activity
# Every check of the partition runs from its main configuration. This one
# takes the power of the bench's shift run, in which the chains shift an
# alternating pattern so that every flop toggles, for the shift IR check.
include = "signoff/bev_partition.toml"

[power]
mode = "shift"
workload = "test=shift"
