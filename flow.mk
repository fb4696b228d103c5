# Camera partition flow: synthesis, floorplan, placement and the abstract

include tools/tools.mk

# An including makefile keeps its own default goal.
flow_default_goal := $(.DEFAULT_GOAL)

ifeq ($(strip $(FLOW_HOME)),)
  $(error FLOW_HOME must name the OpenROAD flow scripts' flow folder)
endif
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7

PARTITION := bev_partition
PARTITION_BUILD := build/$(PARTITION)
PARTITION_FLOW := flow/$(PARTITION)
PARTITION_STAMPS := $(PARTITION_BUILD)/stamps
PARTITION_SYNTH := $(PARTITION_BUILD)/synth
PARTITION_NETLIST := $(PARTITION_SYNTH)/$(PARTITION).v
PARTITION_WORK := $(PARTITION_BUILD)/orfs
PARTITION_RESULTS := $(PARTITION_WORK)/results/asap7/$(PARTITION)/base
PARTITION_REPORTS := $(PARTITION_BUILD)/reports
PARTITION_ABSTRACT := $(PARTITION_BUILD)/abstract

# The level's RTL, in the order that its design file lists it
PARTITION_DESIGN := designs/$(PARTITION).json
PARTITION_RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PARTITION_DESIGN))
PARTITION_FUNC_SDC := constraints/$(PARTITION).func.sdc
PARTITION_SHIFT_SDC := constraints/$(PARTITION).shift.sdc

# Content stamps
# A stage's stamp holds a hash of its inputs' contents and of its settings,
# and is rewritten only when that hash changes, so a stage reruns on changed
# content and never on a new date alone.
define content_stamp
	$(shell mkdir -p $(dir $@))$(file >$@.settings,$(2))
	@sha256sum $(1) $@.settings | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

.PHONY: FORCE
FORCE:

# Synthesis
# Slow corner, LVT and SLVT, macros as black boxes. DFFHQx4 has no scan twin
# and the scan flops come in after the floorplan, so synthesis uses neither.
SYNTH_VT := L SL
SYNTH_STD_LIBS := $(foreach vt,$(SYNTH_VT), \
  $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
  $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
  $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
  $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
  $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib)
SYNTH_MACRO_LIBS := $(ASAP7_DIR)/lib/NLDM/fakeram7_64x256.lib $(ASAP7_DIR)/lib/NLDM/fakeram7_128x64.lib
SYNTH_LEFS := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(SYNTH_VT),$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(ASAP7_DIR)/lef/fakeram7_64x256.lef $(ASAP7_DIR)/lef/fakeram7_128x64.lef
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*
SYNTH_SLVT_PRICE := 0.04
SYNTH_EFFORT := high
PARTITION_SYNTH_ENV = \
  SYNTH_TOP=$(PARTITION) \
  SYNTH_OUT=$(PARTITION_SYNTH) \
  SYNTH_RTL='$(PARTITION_RTL)' \
  SYNTH_SDC=$(PARTITION_FUNC_SDC) \
  SYNTH_SDC_DIR=/opt/signoff \
  SYNTH_STD_LIBS='$(SYNTH_STD_LIBS)' \
  SYNTH_MACRO_LIBS='$(SYNTH_MACRO_LIBS)' \
  SYNTH_LEFS='$(SYNTH_LEFS)' \
  SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
  SYNTH_SLVT_PRICE=$(SYNTH_SLVT_PRICE) \
  SYNTH_EFFORT=$(SYNTH_EFFORT)

$(PARTITION_STAMPS)/synth: FORCE
	$(call content_stamp,$(PARTITION_RTL) $(PARTITION_FUNC_SDC) $(SYNTH_SCRIPT) tools/tools.mk,$(PARTITION_SYNTH_ENV))

$(PARTITION_NETLIST): $(PARTITION_STAMPS)/synth
	@mkdir -p $(PARTITION_SYNTH)
	$(PARTITION_SYNTH_ENV) $(SYNTH_RUN) > $(PARTITION_SYNTH)/synth.log 2>&1 || { tail -20 $(PARTITION_SYNTH)/synth.log; exit 1; }
	@cat $(PARTITION_SYNTH)/cell_counts.rpt

.PHONY: synth-partition
synth-partition: $(PARTITION_NETLIST)

# Layout stages
# The flow's own steps run one by one (its do- targets), so that our stamps
# alone decide what reruns. The platform sets its don't-use list after ours,
# so ours goes on make's command line.
PARTITION_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4*
PARTITION_RUN_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(PARTITION_FLOW)/config.mk) \
  WORK_HOME=$(abspath $(PARTITION_WORK)) \
  DONT_USE_CELLS='$(PARTITION_DONT_USE)' \
  $(ORFS_TOOL_ARGS)
PARTITION_LAYOUT_SETTINGS = $(PARTITION_DONT_USE) $(ORFS_TOOL_ARGS)

PARTITION_FLOORPLAN_INPUTS := $(PARTITION_FLOW)/config.mk \
  $(PARTITION_FLOW)/outline.tcl \
  $(PARTITION_FLOW)/pins.tcl \
  $(PARTITION_FLOW)/scan_flops.tcl \
  $(PARTITION_FLOW)/macros.tcl \
  $(PARTITION_FLOW)/channels.tcl \
  $(PARTITION_FLOW)/taps.tcl \
  $(PARTITION_FLOW)/grid.tcl \
  $(PARTITION_FUNC_SDC)

$(PARTITION_STAMPS)/floorplan: FORCE | $(PARTITION_NETLIST)
	$(call content_stamp,$(PARTITION_NETLIST) $(PARTITION_FLOORPLAN_INPUTS),$(PARTITION_LAYOUT_SETTINGS))

$(PARTITION_RESULTS)/2_floorplan.odb: $(PARTITION_STAMPS)/floorplan
	$(PARTITION_RUN_ORFS) do-yosys do-1_synth do-floorplan

.PHONY: floorplan-partition
floorplan-partition: $(PARTITION_RESULTS)/2_floorplan.odb

PARTITION_PLACE_INPUTS := $(PARTITION_STAMPS)/floorplan \
  $(PARTITION_FLOW)/scan_chains.tcl \
  $(PARTITION_FLOW)/report_place.tcl \
  $(PARTITION_FLOW)/picture.tcl
PARTITION_LEFS := $(SYNTH_LEFS)

$(PARTITION_STAMPS)/place: FORCE | $(PARTITION_RESULTS)/2_floorplan.odb
	$(call content_stamp,$(PARTITION_PLACE_INPUTS),$(PARTITION_LAYOUT_SETTINGS))

$(PARTITION_RESULTS)/3_place.odb: $(PARTITION_STAMPS)/place
	@mkdir -p $(PARTITION_BUILD)/scan
	$(PARTITION_RUN_ORFS) do-place
	@mkdir -p $(PARTITION_REPORTS)
	$(PARTITION_RUN_ORFS) run RUN_SCRIPT=$(abspath $(PARTITION_FLOW)/report_place.tcl) \
	  PARTITION_REPORTS=$(abspath $(PARTITION_REPORTS)) > $(PARTITION_REPORTS)/place.log 2>&1
	PICTURE_DEF=$(PARTITION_REPORTS)/3_place.def PICTURE_LEFS='$(PARTITION_LEFS)' \
	  PICTURE_PNG=$(PARTITION_REPORTS)/3_place.png \
	  $(VIEW_RUN) $(PARTITION_FLOW)/picture.tcl > $(PARTITION_REPORTS)/picture.log 2>&1
	@cat $(PARTITION_REPORTS)/place_summary.rpt

.PHONY: place-partition
place-partition: $(PARTITION_RESULTS)/3_place.odb

# Clock tree
# The flow builds the tree, and our step after it hangs the SRAM clocks on
# the tree, reads the SDC again and repairs setup and hold at both corners.
PARTITION_ORFS_REPORTS := $(PARTITION_WORK)/reports/asap7/$(PARTITION)/base
PARTITION_CTS_INPUTS := $(PARTITION_STAMPS)/place \
  $(PARTITION_FLOW)/after_place.mk \
  $(PARTITION_FLOW)/clock_prepare.tcl \
  $(PARTITION_FLOW)/after_tree.tcl

$(PARTITION_STAMPS)/cts: FORCE | $(PARTITION_RESULTS)/3_place.odb
	$(call content_stamp,$(PARTITION_CTS_INPUTS),$(PARTITION_LAYOUT_SETTINGS))

$(PARTITION_RESULTS)/4_cts.odb: $(PARTITION_STAMPS)/cts
	$(PARTITION_RUN_ORFS) do-cts
	@cat $(PARTITION_ORFS_REPORTS)/4_summary.rpt $(PARTITION_ORFS_REPORTS)/4_clock_latency.rpt

.PHONY: cts-partition
cts-partition: $(PARTITION_RESULTS)/4_cts.odb

# Global route
# Judged by its overflow and by the congestion picture drawn from its
# report over the macros.
PARTITION_MACRO_LEFS := $(filter %fakeram7_64x256.lef %fakeram7_128x64.lef,$(SYNTH_LEFS))

$(PARTITION_STAMPS)/grt: FORCE | $(PARTITION_RESULTS)/4_cts.odb
	$(call content_stamp,$(PARTITION_STAMPS)/cts $(PARTITION_FLOW)/route_layers.tcl,$(PARTITION_LAYOUT_SETTINGS))

$(PARTITION_RESULTS)/5_1_grt.odb: $(PARTITION_STAMPS)/grt
	$(PARTITION_RUN_ORFS) do-grt
	@mkdir -p $(PARTITION_REPORTS)
	QT_QPA_PLATFORM=offscreen klayout -zz -rd def=$(PARTITION_REPORTS)/3_place.def \
	  -rd lefs='$(PARTITION_MACRO_LEFS)' -rd report=$(PARTITION_ORFS_REPORTS)/congestion.rpt \
	  -rd target=$(PARTITION_REPORTS)/5_1_grt_congestion.png -r $(PARTITION_FLOW)/congestion_picture.py

.PHONY: grt-partition
grt-partition: $(PARTITION_RESULTS)/5_1_grt.odb

# Detailed route and filler cells
$(PARTITION_STAMPS)/route: FORCE | $(PARTITION_RESULTS)/5_1_grt.odb
	$(call content_stamp,$(PARTITION_STAMPS)/grt,$(PARTITION_LAYOUT_SETTINGS))

$(PARTITION_RESULTS)/5_route.odb: $(PARTITION_STAMPS)/route
	$(PARTITION_RUN_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

.PHONY: route-partition
route-partition: $(PARTITION_RESULTS)/5_route.odb

# Final database, DEF, netlist and GDS
# The final report step writes the DEF and netlist from the routed database,
# and KLayout merges the GDS with the platform's layer map.
PARTITION_FINAL := $(PARTITION_BUILD)/final

$(PARTITION_STAMPS)/final: FORCE | $(PARTITION_RESULTS)/5_route.odb
	$(call content_stamp,$(PARTITION_STAMPS)/route,$(PARTITION_LAYOUT_SETTINGS))

$(PARTITION_FINAL)/$(PARTITION).def: $(PARTITION_STAMPS)/final
	$(PARTITION_RUN_ORFS) do-finish do-gds
	@mkdir -p $(PARTITION_FINAL)
	cp $(PARTITION_RESULTS)/6_final.def $(PARTITION_FINAL)/$(PARTITION).def
	cp $(PARTITION_RESULTS)/6_final.v $(PARTITION_FINAL)/$(PARTITION).v
	cp $(PARTITION_RESULTS)/6_final.gds $(PARTITION_FINAL)/$(PARTITION).gds

.PHONY: final-partition
final-partition: $(PARTITION_FINAL)/$(PARTITION).def

# Views for the top
# A LEF and a timing view at each corner from the routed database, each view
# written in a session that loads its corner alone, from the functional SDC
# without its driving cells. Each session also writes the mean clock arrival
# at the registers, by which the top's tree clocks the partition's clk pin
# early.
PARTITION_VIEWS := $(PARTITION_BUILD)/views
PARTITION_VIEWS_SDC := $(PARTITION_VIEWS)/$(PARTITION).views.sdc
PARTITION_VIEW_CORNERS := SS:slow TT:typical FF:fast
PARTITION_TYPICAL_LIBS := $(foreach vt,$(SYNTH_VT), \
  $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)VT_TT_nldm_211120.lib.gz \
  $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)VT_TT_nldm_220122.lib.gz \
  $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)VT_TT_nldm_211120.lib.gz \
  $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)VT_TT_nldm_211120.lib.gz \
  $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_TT_nldm_220123.lib) \
  $(SYNTH_MACRO_LIBS)

$(PARTITION_STAMPS)/views: FORCE | $(PARTITION_FINAL)/$(PARTITION).def
	$(call content_stamp,$(PARTITION_STAMPS)/final $(PARTITION_FUNC_SDC) $(PARTITION_FLOW)/views.tcl,$(PARTITION_VIEW_CORNERS))

$(PARTITION_VIEWS)/$(PARTITION).lef: $(PARTITION_STAMPS)/views
	@mkdir -p $(PARTITION_VIEWS)
	grep -v '^set_driving_cell' $(PARTITION_FUNC_SDC) > $(PARTITION_VIEWS_SDC)
	$(foreach view,$(PARTITION_VIEW_CORNERS), \
	  $(PARTITION_RUN_ORFS) run RUN_SCRIPT=$(abspath $(PARTITION_FLOW)/views.tcl) \
	    CORNERS=$(word 2,$(subst :, ,$(view))) VIEWS_CORNER_NAME=$(word 1,$(subst :, ,$(view))) \
	    TYPICAL_LIB_FILES='$(PARTITION_TYPICAL_LIBS)' \
	    VIEWS_SDC=$(abspath $(PARTITION_VIEWS_SDC)) VIEWS_DIR=$(abspath $(PARTITION_VIEWS)) \
	    > $(PARTITION_VIEWS)/$(word 1,$(subst :, ,$(view))).log 2>&1 \
	    || { tail -20 $(PARTITION_VIEWS)/$(word 1,$(subst :, ,$(view))).log; exit 1; } ;)
	cat $(foreach view,$(PARTITION_VIEW_CORNERS),$(PARTITION_VIEWS)/$(PARTITION)_$(word 1,$(subst :, ,$(view))).latency) \
	  > $(PARTITION_VIEWS)/$(PARTITION)_clock_latency.txt
	@cat $(PARTITION_VIEWS)/$(PARTITION)_clock_latency.txt

.PHONY: views-partition
views-partition: $(PARTITION_VIEWS)/$(PARTITION).lef

# ---------------------------------------------------------------------------
# Engine top level: synthesis to the final layout
# The six partitions are read as the routed partition's LEF and its timing
# view at each corner. The views count the partition's clock tree into their
# arcs, and the latency file gives its mean register arrival at each corner,
# by which the top clocks the partition's clk pins early.

POOL := bev_pool
POOL_BUILD := build/$(POOL)
POOL_FLOW := flow/$(POOL)
POOL_STAMPS := $(POOL_BUILD)/stamps
POOL_SYNTH := $(POOL_BUILD)/synth
POOL_NETLIST := $(POOL_SYNTH)/$(POOL).v
POOL_WORK := $(POOL_BUILD)/orfs
POOL_RESULTS := $(POOL_WORK)/results/asap7/$(POOL)/base
POOL_REPORTS := $(POOL_BUILD)/reports
POOL_SCAN := $(POOL_BUILD)/scan
POOL_THREADS := 6

POOL_PARTITION_VIEWS ?= $(PARTITION_VIEWS)
POOL_PARTITION_LEF := $(POOL_PARTITION_VIEWS)/$(PARTITION).lef
POOL_PARTITION_SLOW := $(POOL_PARTITION_VIEWS)/$(PARTITION)_SS.lib
POOL_PARTITION_TYPICAL := $(POOL_PARTITION_VIEWS)/$(PARTITION)_TT.lib
POOL_PARTITION_FAST := $(POOL_PARTITION_VIEWS)/$(PARTITION)_FF.lib
POOL_PARTITION_LATENCY := $(POOL_PARTITION_VIEWS)/$(PARTITION)_clock_latency.txt
POOL_VIEWS := $(POOL_PARTITION_LEF) $(POOL_PARTITION_SLOW) $(POOL_PARTITION_TYPICAL) \
  $(POOL_PARTITION_FAST) $(POOL_PARTITION_LATENCY)

POOL_RTL := \
  rtl/bev_pkg.sv \
  rtl/bev_sync.sv \
  rtl/bev_clock_gate.sv \
  rtl/bev_clock_mux.sv \
  rtl/bev_col_dist.sv \
  rtl/bev_rec_merge.sv \
  rtl/bev_apb_bridge.sv \
  rtl/bev_regs.sv \
  rtl/bev_mbist_ctrl.sv \
  rtl/bev_tap.sv \
  rtl/bev_reset_ctrl.sv \
  rtl/bev_pool.sv
POOL_FUNC_SDC := constraints/$(POOL).func.sdc
POOL_SHIFT_SDC := constraints/$(POOL).shift.sdc

# Synthesis
# As for the partition, with the partitions as black boxes that their slow
# view describes. The views come from the partition's flow.
POOL_SYNTH_ENV = \
  SYNTH_TOP=$(POOL) \
  SYNTH_OUT=$(POOL_SYNTH) \
  SYNTH_RTL='$(POOL_RTL)' \
  SYNTH_SDC=$(POOL_FUNC_SDC) \
  SYNTH_SDC_DIR=/opt/signoff \
  SYNTH_STD_LIBS='$(SYNTH_STD_LIBS)' \
  SYNTH_MACRO_LIBS='$(POOL_PARTITION_SLOW)' \
  SYNTH_LEFS='$(filter-out %fakeram7_64x256.lef %fakeram7_128x64.lef,$(SYNTH_LEFS)) $(POOL_PARTITION_LEF)' \
  SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
  SYNTH_SLVT_PRICE=$(SYNTH_SLVT_PRICE) \
  SYNTH_EFFORT=$(SYNTH_EFFORT)

$(POOL_STAMPS)/synth: FORCE | $(POOL_PARTITION_LEF)
	$(call content_stamp,$(POOL_RTL) $(POOL_FUNC_SDC) $(POOL_VIEWS) $(SYNTH_SCRIPT) tools/tools.mk,$(POOL_SYNTH_ENV))

$(POOL_NETLIST): SYNTH_THREADS := $(POOL_THREADS)
$(POOL_NETLIST): $(POOL_STAMPS)/synth
	@mkdir -p $(POOL_SYNTH)
	$(POOL_SYNTH_ENV) $(SYNTH_RUN) > $(POOL_SYNTH)/synth.log 2>&1 || { tail -20 $(POOL_SYNTH)/synth.log; exit 1; }
	@cat $(POOL_SYNTH)/cell_counts.rpt

.PHONY: synth-pool
synth-pool: $(POOL_NETLIST)

# Layout stages
POOL_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4*
POOL_RUN_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(POOL_FLOW)/config.mk) \
  WORK_HOME=$(abspath $(POOL_WORK)) \
  POOL_PARTITION_LEF=$(abspath $(POOL_PARTITION_LEF)) \
  POOL_PARTITION_SLOW=$(abspath $(POOL_PARTITION_SLOW)) \
  POOL_PARTITION_TYPICAL=$(abspath $(POOL_PARTITION_TYPICAL)) \
  POOL_PARTITION_FAST=$(abspath $(POOL_PARTITION_FAST)) \
  POOL_PARTITION_LATENCY=$(abspath $(POOL_PARTITION_LATENCY)) \
  POOL_SCAN=$(abspath $(POOL_SCAN)) \
  DONT_USE_CELLS='$(POOL_DONT_USE)' \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(POOL_THREADS)
POOL_LAYOUT_SETTINGS = $(POOL_DONT_USE) $(PNR_EXE) $(POOL_THREADS)

POOL_FLOORPLAN_INPUTS := $(POOL_FLOW)/config.mk \
  $(POOL_FLOW)/outline.tcl \
  $(POOL_FLOW)/pins.tcl \
  $(POOL_FLOW)/scan_flops.tcl \
  $(POOL_FLOW)/partitions.tcl \
  $(POOL_FLOW)/taps.tcl \
  $(POOL_FLOW)/bumps.tcl \
  $(POOL_FLOW)/grid.tcl \
  $(POOL_FLOW)/strip.tcl \
  $(POOL_FUNC_SDC) \
  $(POOL_VIEWS)

$(POOL_STAMPS)/floorplan: FORCE | $(POOL_NETLIST)
	$(call content_stamp,$(POOL_NETLIST) $(POOL_FLOORPLAN_INPUTS),$(POOL_LAYOUT_SETTINGS))

$(POOL_RESULTS)/2_floorplan.odb: $(POOL_STAMPS)/floorplan
	$(POOL_RUN_ORFS) do-yosys do-1_synth do-floorplan

.PHONY: floorplan-pool
floorplan-pool: $(POOL_RESULTS)/2_floorplan.odb

POOL_PLACE_INPUTS := $(POOL_STAMPS)/floorplan \
  $(POOL_FLOW)/repair_place.tcl \
  $(POOL_FLOW)/after_global_place.tcl \
  $(POOL_FLOW)/strip_release.tcl \
  $(POOL_FLOW)/scan_chains.tcl \
  $(POOL_FLOW)/report_place.tcl \
  $(POOL_FLOW)/picture.tcl
POOL_LEFS := $(filter-out %fakeram7_64x256.lef %fakeram7_128x64.lef,$(SYNTH_LEFS)) \
  $(POOL_PARTITION_LEF)

$(POOL_STAMPS)/place: FORCE | $(POOL_RESULTS)/2_floorplan.odb
	$(call content_stamp,$(POOL_PLACE_INPUTS),$(POOL_LAYOUT_SETTINGS))

# The flow's placement ends with repair_design. Setup repair on the placed
# design runs here too, since placement is judged by its timing, and writes
# the placed database that the clock tree starts from.
$(POOL_RESULTS)/3_place.odb: $(POOL_STAMPS)/place
	@mkdir -p $(POOL_SCAN)
	$(POOL_RUN_ORFS) do-place
	@mkdir -p $(POOL_REPORTS)
	$(POOL_RUN_ORFS) run RUN_SCRIPT=$(abspath $(POOL_FLOW)/repair_place.tcl) > $(POOL_REPORTS)/repair.log 2>&1
	$(POOL_RUN_ORFS) run RUN_SCRIPT=$(abspath $(POOL_FLOW)/report_place.tcl) \
	  POOL_REPORTS=$(abspath $(POOL_REPORTS)) > $(POOL_REPORTS)/place.log 2>&1
	PICTURE_DEF=$(POOL_REPORTS)/3_place.def PICTURE_LEFS='$(POOL_LEFS)' \
	  PICTURE_PNG=$(POOL_REPORTS)/3_place.png \
	  $(VIEW_RUN) $(POOL_FLOW)/picture.tcl > $(POOL_REPORTS)/picture.log 2>&1
	@cat $(POOL_REPORTS)/place_summary.rpt

.PHONY: place-pool
place-pool: $(POOL_RESULTS)/3_place.odb

# Clock tree
# The flow builds the tree, and our step after it drives the partitions'
# clock pins, repairs in func and then repairs hold in shift.
POOL_ORFS_REPORTS := $(POOL_WORK)/reports/asap7/$(POOL)/base
POOL_CTS_INPUTS := $(POOL_STAMPS)/place \
  $(POOL_FLOW)/clock_prepare.tcl \
  $(POOL_FLOW)/after_tree.tcl \
  $(POOL_FLOW)/clock_spine.tcl \
  $(POOL_FLOW)/clock_delay.tcl \
  $(POOL_FLOW)/scan_reorder.tcl \
  $(POOL_FLOW)/shift_hold.tcl \
  $(POOL_SHIFT_SDC)

$(POOL_STAMPS)/cts: FORCE | $(POOL_RESULTS)/3_place.odb
	$(call content_stamp,$(POOL_CTS_INPUTS),$(POOL_LAYOUT_SETTINGS))

$(POOL_RESULTS)/4_cts.odb: $(POOL_STAMPS)/cts
	$(POOL_RUN_ORFS) do-cts
	$(POOL_RUN_ORFS) run RUN_SCRIPT=$(abspath $(POOL_FLOW)/shift_hold.tcl) \
	  > $(POOL_ORFS_REPORTS)/4_shift_hold.log 2>&1 || { tail -20 $(POOL_ORFS_REPORTS)/4_shift_hold.log; exit 1; }
	@grep '^worst slack' $(POOL_ORFS_REPORTS)/4_shift_hold.log
	@cat $(POOL_ORFS_REPORTS)/4_partition_clocks.rpt $(POOL_ORFS_REPORTS)/4_summary.rpt

.PHONY: cts-pool
cts-pool: $(POOL_RESULTS)/4_cts.odb

# Global route
$(POOL_STAMPS)/grt: FORCE | $(POOL_RESULTS)/4_cts.odb
	$(call content_stamp,$(POOL_STAMPS)/cts $(POOL_FLOW)/clock_balance_routed.tcl $(POOL_FLOW)/clock_delay.tcl,$(POOL_LAYOUT_SETTINGS))

$(POOL_RESULTS)/5_1_grt.odb: $(POOL_STAMPS)/grt
	$(POOL_RUN_ORFS) do-grt

.PHONY: grt-pool
grt-pool: $(POOL_RESULTS)/5_1_grt.odb

# Detailed route and filler cells
$(POOL_STAMPS)/route: FORCE | $(POOL_RESULTS)/5_1_grt.odb
	$(call content_stamp,$(POOL_STAMPS)/grt,$(POOL_LAYOUT_SETTINGS))

$(POOL_RESULTS)/5_3_fillcell.odb: $(POOL_STAMPS)/route
	$(POOL_RUN_ORFS) do-5_2_route do-5_3_fillcell

.PHONY: route-pool
route-pool: $(POOL_RESULTS)/5_3_fillcell.odb

# ECO on the routed top
# A first step strikes the clock's balance again on the routed and extracted
# wires (eco_clock.tcl). A second takes the strip's own logic out of the
# channels and routes it again (eco_strip.tcl). Three timing rounds follow
# (eco_shift_hold.tcl):
# each extracts the routed wires, repairs the last func setup misses,
# repairs hold in shift with func setup in view, and routes the edits. Each
# round sees the last one's edits routed: the second changed 87 nets, and
# left one end 1.5 ps short that the third takes (run bev_pool-final-20).
# The last round's database is the routed one that the final stage reads.
# Setup and hold of the database before and after, in both modes at every
# corner, go into one report. Each database is extracted once: the func
# timing extracts it, and the shift timing reads that SPEF, as the clock step
# does beside it before the ECO.
# Hold margins. With the router's own extraction, this timing read hold up to
# 13 ps better than sign-off at the APB bridge's registers and the chain
# inputs (run bev_pool-signoff-full-3), and 11 ps better at the partitions'
# column pins (bev_pool-signoff-full-4). The ECO now times OpenROAD's
# extraction, as sign-off does, which read setup within 2 ps of sign-off on
# the same layout (bev_pool-extraction-1), so those ends keep 5 ps and the
# partitions' pins 4 ps for what is left. The chain inputs add 6 ps, by which
# flat timing reads hold inside a partition worse than its view does.
POOL_ECO_HOLD_MARGIN := 5
POOL_ECO_CHAIN_MARGIN := 6
# Setup repair aims 15 ps above zero, for the changed wires, whose routes the
# repair only estimates. The second round sees them routed.
POOL_ECO_SETUP_MARGIN := 15
POOL_ECO_PARTITION_MARGIN := 4
# The slew at the upper row's pins read 1.8 times larger at sign-off than
# the router's own extraction had it (bev_pool-signoff-full-5). An upper pin
# whose driver stands more than 100 um below the partition gets a buffer
# beside it.
POOL_ECO_PIN_REACH := 100
# A register that still misses setup after the repair takes its clock later
# by buffers until its setup reaches 10 ps, while what it launches and its
# hold keep 20 ps.
POOL_ECO_SKEW_KEEP := 10
POOL_ECO_ROUNDS := 3
# A crossing of a lower partition whose load sees more than 280 ps takes the
# wide rule; 47 of 1,896 crossings read over 250 ps and four over the cells'
# 320 ps limit (run bev_pool-final-22).
POOL_ECO_CROSSING_REACH := 100
POOL_ECO_CROSSING_SLEW := 280
# Clock balance on the routed wires. Each partition's registers aim 8 ps
# behind the top's: the shift clock's spread is the partitions' latest falling
# edge (105 ps behind their mean at SS, derated) over the top's earliest
# rising one (51 ps ahead of its mean), and the top's latest, a register that
# takes useful skew, stands 137 ps behind its mean (run edge-offsets-6), so
# the spread is least with the partitions 8 to 32 ps behind, while flat
# timing's port budgets want them close. A clock pin's slew (35 ps on the
# spines) puts the partition's registers 9.8 ps later than its views' ideal
# edge does (249.8 against 240.0 ps at SS on the partition alone).
POOL_ECO_PARTITION_LAG := 8
POOL_ECO_PIN_SLEW_LEAD := 10
# The clk streams' outputs keep 30 ps more setup for the repair, which with
# the setup margin puts them 45 ps clear in the top's timing, and 15 ps more
# hold, for flat timing's reference (eco_shift_hold.tcl says why).
POOL_ECO_PORT_MARGIN := 30
POOL_ECO_PORT_HOLD_MARGIN := 15
# Area the setup repair may spend for a period's worth of slack, as a ratio
# (eco_shift_hold.tcl says why).
POOL_ECO_AREA_PER_PERIOD := 20
POOL_ECO_CORNERS := slow typical fast
POOL_ECO_TIMING := $(POOL_ORFS_REPORTS)/5_4_eco_timing.rpt
# OpenROAD extracts the routed top for the ECO and the final parasitics, as
# sign-off does (extract.tcl says why), on 4 threads.
POOL_EXTRACT_RUN := openroad -threads 4 -no_init -no_splash -exit
POOL_EXTRACT_INPUTS := $(POOL_FLOW)/extract.tcl $(POOL_FLOW)/extract_routed.tcl
POOL_ECO_INPUTS := $(POOL_STAMPS)/route \
  tools/pnr_hooks.tcl \
  $(POOL_FLOW)/eco_clock.tcl \
  $(POOL_FLOW)/clock_delay.tcl \
  $(POOL_PARTITION_LATENCY) \
  $(POOL_FLOW)/eco_shift_hold.tcl \
  $(POOL_FLOW)/eco_strip.tcl \
  $(POOL_FLOW)/eco_edits.tcl \
  $(POOL_FLOW)/eco_route.tcl \
  $(POOL_FLOW)/eco_parasitics.tcl \
  $(POOL_EXTRACT_INPUTS) \
  $(POOL_FLOW)/eco_timing.tcl \
  $(POOL_FUNC_SDC) \
  $(POOL_SHIFT_SDC)
POOL_ECO_SETTINGS = $(POOL_LAYOUT_SETTINGS) $(POOL_ECO_HOLD_MARGIN) $(POOL_ECO_CHAIN_MARGIN) \
  $(POOL_ECO_SETUP_MARGIN) $(POOL_ECO_PARTITION_MARGIN) $(POOL_ECO_PIN_REACH) $(POOL_ECO_SKEW_KEEP) $(POOL_ECO_ROUNDS) $(POOL_ECO_CROSSING_REACH) $(POOL_ECO_CROSSING_SLEW) $(POOL_EXTRACT_RUN) \
  $(POOL_ECO_CORNERS) $(POOL_ECO_PARTITION_LAG) $(POOL_ECO_PIN_SLEW_LEAD) $(POOL_ECO_PORT_MARGIN) $(POOL_ECO_PORT_HOLD_MARGIN) $(POOL_ECO_AREA_PER_PERIOD)
POOL_ECO_RUN = $(POOL_RUN_ORFS) CORNERS='$(POOL_ECO_CORNERS)' TYPICAL_LIB_FILES='$(POOL_TYPICAL_LIBS)' \
  POOL_EXTRACT_RUN='$(POOL_EXTRACT_RUN)'

# Timing of one database in one mode: database, label, mode, SDC, and the
# database's extraction if an earlier session made it
define pool_eco_timing
	$(POOL_ECO_RUN) run RUN_SCRIPT=$(abspath $(POOL_FLOW)/eco_timing.tcl) \
	  ECO_DATABASE=$(1) ECO_LABEL=$(2) ECO_MODE=$(3) ECO_SDC=$(abspath $(4)) ECO_SPEF=$(5) \
	  RUN_LOG_NAME_STEM=5_4_eco_$(2)_$(3) \
	  ECO_REPORT=$(abspath $(POOL_ORFS_REPORTS))/5_4_eco_timing_$(2).rpt > $(POOL_ORFS_REPORTS)/5_4_eco_$(2)_$(3).log 2>&1 \
	  || { tail -20 $(POOL_ORFS_REPORTS)/5_4_eco_$(2)_$(3).log; exit 1; }
endef

# The routed database's extraction by the first timing session, which the
# shift timing and the clock step read
POOL_ORFS_OBJECTS := $(POOL_WORK)/objects/asap7/$(POOL)/base
POOL_ECO_BEFORE_SPEF := $(abspath $(POOL_ORFS_OBJECTS))/5_3_fillcell.spef
POOL_ECO_AFTER_SPEF := $(abspath $(POOL_ORFS_OBJECTS))/5_route.spef

$(POOL_STAMPS)/eco: FORCE | $(POOL_RESULTS)/5_3_fillcell.odb
	$(call content_stamp,$(POOL_ECO_INPUTS),$(POOL_ECO_SETTINGS))

$(POOL_RESULTS)/5_route.odb: $(POOL_STAMPS)/eco
	@mkdir -p $(POOL_ORFS_REPORTS)
	rm -f $(POOL_ORFS_REPORTS)/5_4_eco_timing_before.rpt
	$(call pool_eco_timing,5_3_fillcell.odb,before,func,$(POOL_FUNC_SDC))
	$(call pool_eco_timing,5_3_fillcell.odb,before,shift,$(POOL_SHIFT_SDC),$(POOL_ECO_BEFORE_SPEF)) & shift_timing=$$!; \
	$(POOL_ECO_RUN) run RUN_SCRIPT=$(abspath $(POOL_FLOW)/eco_clock.tcl) \
	  ECO_INPUT=5_3_fillcell.odb ECO_OUTPUT=5_4_clock.odb ECO_SPEF=$(POOL_ECO_BEFORE_SPEF) \
	  POOL_ECO_PARTITION_LAG=$(POOL_ECO_PARTITION_LAG) POOL_ECO_PIN_SLEW_LEAD=$(POOL_ECO_PIN_SLEW_LEAD) \
	  > $(POOL_ORFS_REPORTS)/5_4_clock.log 2>&1 || { tail -20 $(POOL_ORFS_REPORTS)/5_4_clock.log; wait $$shift_timing; exit 1; }; \
	wait $$shift_timing
	@grep '^eco:' $(POOL_ORFS_REPORTS)/5_4_clock.log
	$(POOL_ECO_RUN) run RUN_SCRIPT=$(abspath $(POOL_FLOW)/eco_strip.tcl) \
	  ECO_INPUT=5_4_clock.odb ECO_OUTPUT=5_4_eco_0.odb \
	  > $(POOL_ORFS_REPORTS)/5_4_eco_0.log 2>&1 || { tail -20 $(POOL_ORFS_REPORTS)/5_4_eco_0.log; exit 1; }
	@grep '^eco:' $(POOL_ORFS_REPORTS)/5_4_eco_0.log
	for round in $$(seq 1 $(POOL_ECO_ROUNDS)); do \
	  output=5_4_eco_$$round.odb; \
	  if [ $$round -eq $(POOL_ECO_ROUNDS) ]; then output=5_route.odb; fi; \
	  $(POOL_ECO_RUN) run RUN_SCRIPT=$(abspath $(POOL_FLOW)/eco_shift_hold.tcl) \
	    ECO_INPUT=5_4_eco_$$((round - 1)).odb ECO_OUTPUT=$$output \
	    POOL_ECO_HOLD_MARGIN=$(POOL_ECO_HOLD_MARGIN) POOL_ECO_CHAIN_MARGIN=$(POOL_ECO_CHAIN_MARGIN) \
	    POOL_ECO_SETUP_MARGIN=$(POOL_ECO_SETUP_MARGIN) POOL_ECO_PARTITION_MARGIN=$(POOL_ECO_PARTITION_MARGIN) \
	    POOL_ECO_PIN_REACH=$(POOL_ECO_PIN_REACH) POOL_ECO_SKEW_KEEP=$(POOL_ECO_SKEW_KEEP) \
	    POOL_ECO_CROSSING_REACH=$(POOL_ECO_CROSSING_REACH) POOL_ECO_CROSSING_SLEW=$(POOL_ECO_CROSSING_SLEW) \
	    POOL_ECO_PORT_MARGIN=$(POOL_ECO_PORT_MARGIN) POOL_ECO_PORT_HOLD_MARGIN=$(POOL_ECO_PORT_HOLD_MARGIN) \
	    POOL_ECO_AREA_PER_PERIOD=$(POOL_ECO_AREA_PER_PERIOD) \
	    > $(POOL_ORFS_REPORTS)/5_4_eco_$$round.log 2>&1 \
	    || { tail -20 $(POOL_ORFS_REPORTS)/5_4_eco_$$round.log; exit 1; }; \
	  grep '^eco:' $(POOL_ORFS_REPORTS)/5_4_eco_$$round.log; \
	done
	$(POOL_RUN_ORFS) do-5_route.sdc

# The timing after the ECO reads its routed database alone, so it can run
# beside the final stage.
$(POOL_ECO_TIMING): $(POOL_RESULTS)/5_route.odb
	rm -f $(POOL_ORFS_REPORTS)/5_4_eco_timing_after.rpt
	$(call pool_eco_timing,5_route.odb,after,func,$(POOL_FUNC_SDC))
	$(call pool_eco_timing,5_route.odb,after,shift,$(POOL_SHIFT_SDC),$(POOL_ECO_AFTER_SPEF))
	cat $(POOL_ORFS_REPORTS)/5_4_eco_timing_before.rpt $(POOL_ORFS_REPORTS)/5_4_eco_timing_after.rpt > $@
	@cat $@

.PHONY: eco-pool
eco-pool: $(POOL_RESULTS)/5_route.odb $(POOL_ECO_TIMING)

# Final database, DEF, netlist, GDS, parasitics and timing
# KLayout merges the partition's GDS into the top's. The parasitics serve
# flat timing of the whole engine.
POOL_FINAL := $(POOL_BUILD)/final
POOL_FINAL_TIMING := $(POOL_FINAL)/timing.json

$(POOL_STAMPS)/final: FORCE | $(POOL_RESULTS)/5_route.odb
	$(call content_stamp,$(POOL_STAMPS)/eco $(PARTITION_FINAL)/$(PARTITION).gds $(POOL_FLOW)/final_report.tcl $(POOL_FLOW)/parasitics.tcl $(POOL_FLOW)/final_timing.tcl $(POOL_EXTRACT_INPUTS),$(POOL_LAYOUT_SETTINGS) $(POOL_EXTRACT_RUN))

# The netlist comes first and the DEF last, after the GDS, parasitics and
# timing, so that ECO 1 can start from the final database while they run
# and a final DEF always has its GDS and parasitics beside it.
$(POOL_FINAL)/$(POOL).v: $(POOL_STAMPS)/final
	$(POOL_RUN_ORFS) do-finish
	@mkdir -p $(POOL_FINAL)
	cp $(POOL_RESULTS)/6_final.v $(POOL_FINAL)/$(POOL).v

$(POOL_FINAL)/$(POOL).def: $(POOL_FINAL)/$(POOL).v
	$(POOL_RUN_ORFS) do-gds
	cp $(POOL_RESULTS)/6_final.gds $(POOL_FINAL)/$(POOL).gds
	$(POOL_RUN_ORFS) run RUN_SCRIPT=$(abspath $(POOL_FLOW)/parasitics.tcl) POOL_EXTRACT_RUN='$(POOL_EXTRACT_RUN)' \
	  POOL_FINAL_DIR=$(abspath $(POOL_FINAL)) > $(POOL_FINAL)/parasitics.log 2>&1 \
	  || { tail -20 $(POOL_FINAL)/parasitics.log; exit 1; }
	$(POOL_ECO_RUN) run RUN_SCRIPT=$(abspath $(POOL_FLOW)/final_timing.tcl) \
	  POOL_FINAL_DIR=$(abspath $(POOL_FINAL)) POOL_FINAL_TIMING=$(abspath $(POOL_FINAL_TIMING)) \
	  > $(POOL_FINAL)/timing.log 2>&1 || { tail -20 $(POOL_FINAL)/timing.log; exit 1; }
	@grep '^final timing:' $(POOL_FINAL)/timing.log
	cp $(POOL_RESULTS)/6_final.def $(POOL_FINAL)/$(POOL).def

.PHONY: final-pool
final-pool: $(POOL_FINAL)/$(POOL).def $(POOL_ECO_TIMING)

# Shift clock offsets
# The spread of shift clock arrival over every register of the three groups,
# partition registers included, at SS and FF and then at TT, from the
# database of the stage that POOL_OFFSETS_STAGE names.
POOL_OFFSETS_STAGE ?= 4_cts
POOL_OFFSETS := $(POOL_REPORTS)/clock_offsets_$(POOL_OFFSETS_STAGE).rpt
POOL_TYPICAL_LIBS := $(filter-out %fakeram7_64x256.lib %fakeram7_128x64.lib,$(PARTITION_TYPICAL_LIBS)) \
  $(abspath $(POOL_PARTITION_TYPICAL))
POOL_OFFSETS_RUN = $(POOL_RUN_ORFS) run RUN_SCRIPT=$(abspath $(POOL_FLOW)/clock_spread.tcl) \
  SPREAD_DATABASE=$(POOL_OFFSETS_STAGE).odb \
  POOL_SHIFT_SDC_FILE=$(abspath $(POOL_SHIFT_SDC))

$(POOL_OFFSETS): $(POOL_RESULTS)/$(POOL_OFFSETS_STAGE).odb $(POOL_FLOW)/clock_spread.tcl $(POOL_SHIFT_SDC)
	@mkdir -p $(POOL_REPORTS)
	$(POOL_OFFSETS_RUN) SPREAD_REPORT=$(abspath $@).slow_fast > $(POOL_REPORTS)/offsets.log 2>&1
	$(POOL_OFFSETS_RUN) SPREAD_REPORT=$(abspath $@).typical CORNERS=typical \
	  TYPICAL_LIB_FILES='$(POOL_TYPICAL_LIBS)' >> $(POOL_REPORTS)/offsets.log 2>&1
	cat $@.slow_fast $@.typical > $@
	rm $@.slow_fast $@.typical
	@cat $@

.PHONY: offsets-pool
offsets-pool: $(POOL_OFFSETS)

# Placement picture for the documents: cell density over the floorplan.
POOL_PICTURE := doc/images/$(POOL)_placed.png

$(POOL_PICTURE): $(POOL_RESULTS)/3_place.odb
	@mkdir -p $(dir $@)
	cp $(POOL_REPORTS)/3_place.png $@

.PHONY: picture-pool
picture-pool: $(POOL_PICTURE)

# Supply feed points and IR estimate
# The feed points follow the grid, so they come from the floorplan, and the
# sign-off configuration's [power] sources table is this file. The estimate
# feeds each partition its sign-off power (88.2 mW, run partition-signoff-full-5)
# at those points, with no top cells placed yet, which lets us judge a grid
# before a full run. It solves with the open tools' solver, since the router's
# own spreads a block's current over its pins and read 1.98% on the grid where
# sign-off read 7.59% (run bev_pool-signoff-full-3).
POOL_IR := $(POOL_REPORTS)/ir_estimate
POOL_BUMP_SOURCES := $(POOL_IR)/bump_sources.toml
POOL_IR_PARTITION_MW := 88.2
IR_RUN = openroad -threads 1 -no_init -no_splash -exit

$(POOL_BUMP_SOURCES): $(POOL_RESULTS)/2_floorplan.odb $(POOL_FLOW)/bumps.tcl $(POOL_FLOW)/bump_sources.tcl
	@mkdir -p $(POOL_IR)
	$(POOL_RUN_ORFS) run RUN_SCRIPT=$(abspath $(POOL_FLOW)/bump_sources.tcl) \
	  POOL_LAYOUT=$(abspath $<) POOL_BUMP_SOURCES=$(abspath $@) \
	  POOL_LAYOUT_DEF=$(abspath $(POOL_IR))/2_floorplan.def > $(POOL_IR)/bump_sources.log 2>&1

.PHONY: bump-sources-pool
bump-sources-pool: $(POOL_BUMP_SOURCES)

$(POOL_IR)/VDD.voltage.csv: $(POOL_BUMP_SOURCES) $(POOL_FLOW)/ir_estimate.tcl
	IR_LEFS='$(POOL_LEFS)' IR_DEF=$(POOL_IR)/2_floorplan.def IR_SOURCES=$(POOL_BUMP_SOURCES) \
	  IR_OUT=$(POOL_IR) IR_VOLTS=0.7 IR_PARTITION_MW=$(POOL_IR_PARTITION_MW) PLATFORM_DIR=$(ASAP7_DIR) \
	  $(IR_RUN) $(POOL_FLOW)/ir_estimate.tcl > $(POOL_IR)/ir_estimate.log 2>&1 \
	  || { tail -20 $(POOL_IR)/ir_estimate.log; exit 1; }
	@grep -E '^Net  |^Worstcase IR drop|^Percentage drop' $(POOL_IR)/ir_estimate.log

.PHONY: ir-estimate-pool
ir-estimate-pool: $(POOL_IR)/VDD.voltage.csv

# Layout picture for the documents
# Cells show only at about 4 pixels a micron, so the picture is drawn large
# and scaled down.
PARTITION_PICTURE := doc/images/$(PARTITION)_placed.png

$(PARTITION_PICTURE): $(PARTITION_RESULTS)/3_place.odb $(PARTITION_FLOW)/shrink_picture.py
	@mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen klayout -zz -rd source=$(PARTITION_REPORTS)/3_place.png \
	  -rd target=$@ -rd width=800 -r $(PARTITION_FLOW)/shrink_picture.py

.PHONY: picture-partition
picture-partition: $(PARTITION_PICTURE)

# Abstract for the top
# A LEF and one timing view a corner, each written in a session that loads
# that corner alone, from the functional SDC without its driving cells.
PARTITION_ABSTRACT_SDC := $(PARTITION_ABSTRACT)/$(PARTITION).abstract.sdc
PARTITION_CORNERS := slow fast

$(PARTITION_STAMPS)/abstract: FORCE | $(PARTITION_RESULTS)/3_place.odb
	$(call content_stamp,$(PARTITION_STAMPS)/place $(PARTITION_FUNC_SDC) $(PARTITION_FLOW)/abstract.tcl,$(PARTITION_CORNERS))

$(PARTITION_ABSTRACT)/$(PARTITION).lef: $(PARTITION_STAMPS)/abstract
	@mkdir -p $(PARTITION_ABSTRACT)
	grep -v '^set_driving_cell' $(PARTITION_FUNC_SDC) > $(PARTITION_ABSTRACT_SDC)
	$(foreach corner,$(PARTITION_CORNERS), \
	  $(PARTITION_RUN_ORFS) run RUN_SCRIPT=$(abspath $(PARTITION_FLOW)/abstract.tcl) CORNERS=$(corner) \
	    ABSTRACT_SDC=$(abspath $(PARTITION_ABSTRACT_SDC)) ABSTRACT_DIR=$(abspath $(PARTITION_ABSTRACT)) \
	    > $(PARTITION_ABSTRACT)/$(corner).log 2>&1 || { tail -20 $(PARTITION_ABSTRACT)/$(corner).log; exit 1; } ;)
	@ls -l $(PARTITION_ABSTRACT)

.PHONY: abstract-partition
abstract-partition: $(PARTITION_ABSTRACT)/$(PARTITION).lef

.DEFAULT_GOAL := $(flow_default_goal)

# Routed partition picture
PARTITION_ROUTED_PICTURE := doc/images/$(PARTITION)_routed.png

$(PARTITION_ROUTED_PICTURE): $(PARTITION_FINAL)/$(PARTITION).def $(PARTITION_FLOW)/picture_routed.tcl
	@mkdir -p $(PARTITION_REPORTS) $(dir $@)
	PICTURE_DEF=$(PARTITION_FINAL)/$(PARTITION).def PICTURE_LEFS='$(PARTITION_LEFS)' \
	  PICTURE_PNG=$(PARTITION_REPORTS)/final.png \
	  $(VIEW_RUN) $(PARTITION_FLOW)/picture_routed.tcl > $(PARTITION_REPORTS)/picture_routed.log 2>&1
	QT_QPA_PLATFORM=offscreen klayout -zz -rd source=$(PARTITION_REPORTS)/final.png \
	  -rd target=$@ -rd width=800 -r $(PARTITION_FLOW)/shrink_picture.py

.PHONY: picture-routed-partition
picture-routed-partition: $(PARTITION_ROUTED_PICTURE)

# Routed top picture
POOL_ROUTED_PICTURE := doc/images/$(POOL)_routed.png

$(POOL_ROUTED_PICTURE): $(POOL_FINAL)/$(POOL).def $(POOL_FLOW)/picture_routed.tcl
	@mkdir -p $(POOL_REPORTS) $(dir $@)
	PICTURE_DEF=$(POOL_FINAL)/$(POOL).def PICTURE_LEFS='$(POOL_LEFS)' \
	  PICTURE_PNG=$(POOL_REPORTS)/final.png \
	  $(VIEW_RUN) $(POOL_FLOW)/picture_routed.tcl > $(POOL_REPORTS)/picture_routed.log 2>&1
	QT_QPA_PLATFORM=offscreen klayout -zz -rd source=$(POOL_REPORTS)/final.png \
	  -rd target=$@ -rd width=800 -r $(PARTITION_FLOW)/shrink_picture.py

.PHONY: picture-routed-pool
picture-routed-pool: $(POOL_ROUTED_PICTURE)
