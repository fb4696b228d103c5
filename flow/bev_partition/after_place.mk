# Camera partition: flow settings from the clock tree on

# Clock tree
# A tree of BUFx12 on the register clock pins, with the SRAMs' clock pins
# hung on it afterwards. The skew limit keeps the registers on port paths
# within 5% of the period (37 ps) of their mean arrival, where the port
# budgets count from, and a slew aim of 70 ps at SS keeps the clock pins
# under 60 ps at TT. Repair after the tree runs in our own step, once the SDC
# has measured the tree.
export PRE_CTS_TCL = $(PARTITION_FLOW)/clock_prepare.tcl
export CTS_ARGS = -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L -max_skew 25 -max_slew 70
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PARTITION_FLOW)/after_tree.tcl

# Hold
# Hold inside the partition reads 4 to 6 ps worse in flat timing of the
# whole engine than alone, so repair keeps 6 ps in hand.
export HOLD_SLACK_MARGIN = 6

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(PARTITION_FLOW)/route_layers.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -verbose

# Finish
# The SRAM macros have no layout in the platform, so the merged GDS keeps
# them as empty cells.
export GDS_ALLOW_EMPTY = fakeram7_.*
