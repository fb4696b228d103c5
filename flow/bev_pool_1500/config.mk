# Engine top level, 1.5 GHz speed grade: flow settings by stage
export DESIGN_NAME = bev_pool
export DESIGN_NICKNAME = bev_pool
export PLATFORM = asap7

POOL_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(POOL_FLOW)/../..)

# Partition views
# The six partitions are one hardened block, read as the routed partition's
# LEF and its timing view for each corner. The latency file gives the mean
# clock arrival at its registers at each corner.
PARTITION_VIEWS := $(PROJECT_ROOT)/build/bev_partition_1500/views
export POOL_PARTITION_LEF ?= $(PARTITION_VIEWS)/bev_partition.lef
export POOL_PARTITION_SLOW ?= $(PARTITION_VIEWS)/bev_partition_SS.lib
export POOL_PARTITION_TYPICAL ?= $(PARTITION_VIEWS)/bev_partition_TT.lib
export POOL_PARTITION_FAST ?= $(PARTITION_VIEWS)/bev_partition_FF.lib
export POOL_PARTITION_LATENCY ?= $(PARTITION_VIEWS)/bev_partition_clock_latency.txt

# Netlist and constraints
# The flow takes the synthesized netlist as it stands. Its SDC is the
# functional one, which later stages read again under a name of our own,
# since SDC_FILE is gone by then, together with the shift SDC as a second
# mode for repair.
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/bev_pool_1500/synth/bev_pool.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/bev_pool_1500.func.sdc
export POOL_SDC_FILE = $(SDC_FILE)
export POOL_SHIFT_SDC_FILE = $(PROJECT_ROOT)/constraints/bev_pool_1500.shift.sdc

# Libraries
# LVT leads, so flops, clock buffers, taps and fill are LVT.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(POOL_PARTITION_LEF)
export ADDITIONAL_LIBS = $(POOL_PARTITION_SLOW)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(POOL_PARTITION_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(POOL_PARTITION_FAST)

# Floorplan
export PRE_FLOORPLAN_TCL = $(POOL_FLOW)/outline.tcl
export FOOTPRINT_TCL = $(POOL_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(POOL_FLOW)/scan_flops.tcl
export MACRO_PLACEMENT_TCL = $(POOL_FLOW)/partitions.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export TAPCELL_TCL = $(POOL_FLOW)/taps.tcl
export PDN_TCL = $(POOL_FLOW)/grid.tcl
export POST_PDN_TCL = $(POOL_FLOW)/strip.tcl

# Routing layers
# Signals stay on M7 and below. M8 and M9 carry only the supply mesh.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
# Until the tree is built the partitions' clk pins stand early by the clock
# tree figure of the partition's view (its clock tree path arcs), which the
# timer takes off an ideal clock at the pin.
export POOL_FLOW

# Global placement leaves the netlist alone, and the strip regions are
# released after it, so that repair puts its buffers on the wires they serve
# instead of in the rows outside the regions. The scan segments are stitched
# then too, once the flops have their places.
export GPL_KEEP_OVERFLOW = 0
export POST_GLOBAL_PLACE_TCL = $(POOL_FLOW)/after_global_place.tcl
export POOL_SCAN ?= $(PROJECT_ROOT)/build/bev_pool_1500/scan
# The merge regions are over half full, so the target density stands above
# that.
export PLACE_DENSITY = 0.70
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Setup repair after placement aims 50 ps past the target. The merge
# stages' FIFO read muxes spread over their regions and read about 70 ps
# worse on global routes than on the placement's estimate.
export POOL_PLACE_SETUP_MARGIN = 50

# Clock tree
# BUFx12 to BUFx24 trees on the top's registers. The partitions' clk pins
# leave the net for the tree, and the step after it drives each from its
# group's clock mux through a spine of its own, leads the partition by its
# mean register arrival, reorders the scan segments by clock leaf and
# repairs, once the SDC has measured the tree. A slew aim of 65 ps at SS
# keeps every clock pin under 60 ps at TT, where 70 ps left one at 61.3 ps.
export PRE_CTS_TCL = $(POOL_FLOW)/clock_prepare.tcl
export CTS_ARGS = -buf_list {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} -root_buf BUFx24_ASAP7_75t_L \
  -max_skew 25 -max_slew 65 -no_gate_clones
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(POOL_FLOW)/after_tree.tcl
export HOLD_SLACK_MARGIN = 5

# Global route
# A first global route prices the clock wires, and the partitions' and
# pclk's pins are set again on it before the flow's own route and repair.
export PRE_GLOBAL_ROUTE_TCL = $(POOL_FLOW)/clock_balance_routed.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -verbose

# Finish
# The final report reads the supply mesh with resistance on M8 and M9. The
# partition's GDS is merged in from its own flow.
export PRE_FINAL_REPORT_TCL = $(POOL_FLOW)/final_report.tcl
export GDS_ALLOW_EMPTY = fakeram7_.*
export ADDITIONAL_GDS = $(PROJECT_ROOT)/build/bev_partition_1500/final/bev_partition.gds
