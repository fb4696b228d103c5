# Flat timing of the engine and the shift clock edge offsets
# The targets read what the flows have left and build none of it, so a
# missing file fails them.

# An including makefile keeps its own default goal.
timing_default_goal := $(.DEFAULT_GOAL)

FLAT_BUILD := build/flat
FLAT_THREADS := 4

# Netlists and parasitics
# FLAT_TOP=final takes the routed top. FLAT_TOP=estimate takes the top's
# global-route database, with parasitics estimated from its routes, for use
# until the top is routed. CORNER stands for SS, TT or FF.
FLAT_TOP ?= final
FLAT_ESTIMATE = $(FLAT_BUILD)/estimate
ifeq ($(FLAT_TOP),estimate)
  FLAT_TOP_NETLIST = $(FLAT_ESTIMATE)/$(POOL).v
  FLAT_TOP_SPEF = $(FLAT_ESTIMATE)/$(POOL)_CORNER.spef
else
  FLAT_TOP_NETLIST = $(CHECK_TOP_FINAL)/$(POOL).v
  FLAT_TOP_SPEF = $(CHECK_TOP_FINAL)/$(POOL)_CORNER.spef
endif
FLAT_PARTITION_NETLIST = $(PARTITION_FINAL)/$(PARTITION).v
FLAT_PARTITION_SPEF = $(PARTITION_VIEWS)/$(PARTITION)_CORNER.spef
FLAT_OUT = $(FLAT_BUILD)/$(FLAT_TOP)

# Libraries of a corner, with the macros' single view
flat_libs = $(foreach vt,$(SYNTH_VT), \
  $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib) \
  $(SYNTH_MACRO_LIBS)

# Adders' unused carries and repair buffers with no load have no net in the
# SPEF and are not counted. A few loaded drivers may lack parasitics where
# a net is left out of extraction (a tie cell's, say), and more than this
# means a file that does not fit its netlist.
FLAT_UNANNOTATED_LIMIT := 10

# $(call flat_run,CHECK,SCRIPT,MODE,CORNER,NAME[,PARTITION_SPEF])
flat_run = FLAT_CHECK='$(1)' FLAT_MODE=$(3) FLAT_CORNER=$(4) FLAT_LIBS='$(strip $(call flat_libs,$(4)))' \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(subst CORNER,$(4),$(FLAT_TOP_SPEF)) \
  FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) \
  FLAT_PARTITION_SPEF=$(if $(6),$(6),$(subst CORNER,$(4),$(FLAT_PARTITION_SPEF))) \
  FLAT_SDC=$(CHECK_TOP_SDC_$(3)) FLAT_UNANNOTATED_LIMIT=$(FLAT_UNANNOTATED_LIMIT) \
  FLAT_SUMMARY=$(FLAT_OUT)/$(5).txt FLAT_REPORT=$(FLAT_OUT)/$(5).rpt \
  $(PNR_RUN) $(2) > $(FLAT_OUT)/$(5).log 2>&1

# $(call flat_cases,CHECK,SCRIPT,NAME,MODE:CORNER ...)
# Every case runs and prints its summary, and the recipe fails after them
# if any failed.
flat_cases = status=0; \
  $(foreach case,$(4), \
    $(call flat_run,$(1),$(2),$(word 1,$(subst :, ,$(case))),$(word 2,$(subst :, ,$(case))),$(3)_$(subst :,_,$(case))) \
      || status=1; \
    cat $(FLAT_OUT)/$(3)_$(subst :,_,$(case)).txt; grep '^Error' $(FLAT_OUT)/$(3)_$(subst :,_,$(case)).log; echo;) \
  test $$status -eq 0

# A run with a partition's SPEF missing must fail, so that a check that
# passes everything is seen.
flat_missing = if $(call flat_run,$(1),$(2),$(3),$(4),$(5)_missing,$(FLAT_OUT)/missing.spef); then \
    echo "$(1) passed with a partition's parasitics missing"; exit 1; \
  else grep FAIL $(FLAT_OUT)/$(5)_missing.txt; echo "$(1) fails on missing parasitics, as it must"; fi

# Top estimate for development
# The router writes the netlist of the global-route database and the
# estimated parasitics at each corner. The database is copied first, since
# the top's flow may write it again while this runs.
.PHONY: flat-estimate
flat-estimate: PNR_THREADS = $(FLAT_THREADS)
flat-estimate:
	@mkdir -p $(FLAT_ESTIMATE)
	cp $(POOL_RESULTS)/5_1_grt.odb $(FLAT_ESTIMATE)/5_1_grt.odb
	@ls -l --time-style=+%F.%T $(POOL_RESULTS)/5_1_grt.odb | awk '{print "database of " $$6}'
	@sha256sum $(FLAT_ESTIMATE)/5_1_grt.odb
	FLAT_PLATFORM=$(ASAP7_DIR) FLAT_ESTIMATE_DIR=$(FLAT_ESTIMATE) \
	  FLAT_TOP_DATABASE=$(FLAT_ESTIMATE)/5_1_grt.odb \
	  FLAT_LIBS_SS='$(strip $(call flat_libs,SS))' FLAT_LIBS_TT='$(strip $(call flat_libs,TT))' \
	  FLAT_LIBS_FF='$(strip $(call flat_libs,FF))' \
	  FLAT_PARTITION_VIEW_SS=$(PARTITION_VIEWS)/$(PARTITION)_SS.lib \
	  FLAT_PARTITION_VIEW_TT=$(PARTITION_VIEWS)/$(PARTITION)_TT.lib \
	  FLAT_PARTITION_VIEW_FF=$(PARTITION_VIEWS)/$(PARTITION)_FF.lib \
	  $(PNR_RUN) checks/estimated_top.tcl > $(FLAT_ESTIMATE)/estimate.log 2>&1 \
	  || { tail -20 $(FLAT_ESTIMATE)/estimate.log; exit 1; }
	@grep '^estimated_top' $(FLAT_ESTIMATE)/estimate.log

# Flat timing
# Setup and hold in both modes at SS and FF, with the worst paths into,
# out of and inside the partitions.
FLAT_TIMING_CASES := func:SS func:FF shift:SS shift:FF

.PHONY: flat-timing
flat-timing: PNR_THREADS = $(FLAT_THREADS)
flat-timing:
	@mkdir -p $(FLAT_OUT)
	@$(call flat_missing,FLAT,checks/flat_timing.tcl,func,SS,flat)
	@$(call flat_cases,FLAT,checks/flat_timing.tcl,flat,$(FLAT_TIMING_CASES))

# Shift clock edge offsets
# Every edge of each stagger group against every edge of the others, and
# the spread of arrival over all their registers, at each corner.
EDGE_OFFSET_CASES := shift:SS shift:TT shift:FF

.PHONY: edge-offsets offsets
edge-offsets: PNR_THREADS = $(FLAT_THREADS)
edge-offsets:
	@mkdir -p $(FLAT_OUT)
	@$(call flat_missing,OFFSETS,checks/edge_offsets.tcl,shift,SS,offsets)
	@$(call flat_cases,OFFSETS,checks/edge_offsets.tcl,offsets,$(EDGE_OFFSET_CASES))

offsets: edge-offsets

.DEFAULT_GOAL := $(timing_default_goal)

# Slack through named cells
# `make flat-through FLAT_THROUGH='cell ...' FLAT_THROUGH_CASES=func:FF`
# prints the worst setup and hold slack through each cell's output in each
# case, with the whole paths in build/flat/<top>/through_<case>.rpt.
FLAT_THROUGH ?=
FLAT_THROUGH_CASES ?= func:SS func:FF shift:FF

.PHONY: flat-through
flat-through: PNR_THREADS = $(FLAT_THREADS)
flat-through:
	@test -n "$(FLAT_THROUGH)" || { echo "FLAT_THROUGH names no cell"; exit 1; }
	@mkdir -p $(FLAT_OUT)
	@export FLAT_THROUGH='$(FLAT_THROUGH)'; \
	  $(call flat_cases,THROUGH,checks/flat_through.tcl,through,$(FLAT_THROUGH_CASES))
