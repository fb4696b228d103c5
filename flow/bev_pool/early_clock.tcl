# Partition clock ahead of the tree

# The tree will clock each partition's clk pin early by the partition's own
# insertion delay, so that its registers line up with the top's. The
# partition's timing view counts that delay into every arc, so until the tree
# is built an ideal latency of minus that delay on the six clk pins stands for
# it. Only the placement steps read this file.
set_clock_latency -$::env(POOL_PARTITION_LATENCY) [get_pins u_part*/clk]
