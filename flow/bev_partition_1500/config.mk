# Camera partition, 1.5 GHz speed grade: flow settings by stage
export DESIGN_NAME = bev_partition
export DESIGN_NICKNAME = bev_partition
export PLATFORM = asap7

PARTITION_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(PARTITION_FLOW)/../..)

# Netlist and constraints
# The flow takes the synthesized netlist as it stands. Its SDC is the
# functional one, which later stages read again under a name of our own,
# since SDC_FILE is gone by then.
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/bev_partition_1500/synth/bev_partition.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/bev_partition_1500.func.sdc
export PARTITION_SDC_FILE = $(SDC_FILE)

# Libraries
# LVT leads, so clock buffers, taps, ties and fill are LVT. Both corners
# carry the SRAM macros' typical view.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
export PRE_FLOORPLAN_TCL = $(PARTITION_FLOW)/outline.tcl
export FOOTPRINT_TCL = $(PARTITION_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(PARTITION_FLOW)/scan_flops.tcl
export MACRO_PLACEMENT_TCL = $(PARTITION_FLOW)/macros.tcl
export POST_MACRO_PLACE_TCL = $(PARTITION_FLOW)/channels.tcl
export MACRO_PLACE_HALO = 1 1
export TAPCELL_TCL = $(PARTITION_FLOW)/taps.tcl
export PDN_TCL = $(PARTITION_FLOW)/grid.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
# The scan chains are stitched once global placement has put the flops.
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(PARTITION_FLOW)/scan_chains.tcl
export SCAN_CHAINS_FILE = $(PROJECT_ROOT)/build/bev_partition_1500/scan/chains.txt

# Clock tree, routing and finish
include $(PARTITION_FLOW)/after_place.mk
