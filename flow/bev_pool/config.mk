# Engine top level: flow settings by stage
export DESIGN_NAME = bev_pool
export DESIGN_NICKNAME = bev_pool
export PLATFORM = asap7

POOL_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(POOL_FLOW)/../..)

# Partition views
# The six partitions are one hardened block, read as its abstract LEF and a
# timing view for each corner.
export POOL_PARTITION_LEF ?= $(PROJECT_ROOT)/build/bev_partition/abstract/bev_partition.lef
export POOL_PARTITION_SLOW ?= $(PROJECT_ROOT)/build/bev_partition/abstract/bev_partition_slow.lib
export POOL_PARTITION_FAST ?= $(PROJECT_ROOT)/build/bev_partition/abstract/bev_partition_fast.lib

# Netlist and constraints
# The flow takes the synthesized netlist as it stands. Its SDC is the
# functional one, which later stages read again under a name of our own,
# since SDC_FILE is gone by then.
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/bev_pool/synth/bev_pool.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/bev_pool.func.sdc
export POOL_SDC_FILE = $(SDC_FILE)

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
# Until the tree is built, the partitions' clk pins take an ideal latency of
# minus the insertion delay (ps, slow corner) that the partition's views count
# into their arcs.
export POOL_FLOW
export POOL_PARTITION_LATENCY ?= 0
export PRE_GLOBAL_PLACE_TCL = $(POOL_FLOW)/early_clock.tcl
export PRE_RESIZE_TCL = $(POOL_FLOW)/early_clock.tcl
export PRE_DETAIL_PLACE_TCL = $(POOL_FLOW)/early_clock.tcl

# Global placement leaves the netlist alone, and the strip regions are
# released after it, so that repair puts its buffers on the wires they serve
# instead of in the rows outside the regions.
export GPL_KEEP_OVERFLOW = 0
export POST_GLOBAL_PLACE_TCL = $(POOL_FLOW)/strip_release.tcl
# The merge regions are over half full, so the target density stands above
# that.
export PLACE_DENSITY = 0.70
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
