# Release 1.1: the APB bridge's power-on fix as an ECO on release 1.0's top
#
# Release 1.0's RTL, bench, constraints and flow stay as they are, so that
# make still rebuilds its databases. The fix is a patch in eco/ that is
# applied to a copy of the sources here; the ECO stage then carries the
# changed registers' logic into 1.0's final routed top (eco/README.rst).

ECO1 := bev_pool_eco1
ECO1_BUILD := build/$(ECO1)

# The top that the project's checks and the hand-off take: release 1.1's,
# after this ECO, unless CHECK_TOP=bev_pool names release 1.0's
CHECK_TOP ?= $(ECO1)
ifeq ($(CHECK_TOP),$(ECO1))
  CHECK_TOP_BUILT = final-eco1
  CHECK_TOP_RTL = $(ECO1_RTL)
  CHECK_TOP_SDC_func = $(ECO1_FUNC_SDC)
  CHECK_RTL_DIR = $(ECO1_SRC)/rtl
else ifeq ($(CHECK_TOP),$(POOL))
  CHECK_TOP_BUILT = final-pool
  CHECK_TOP_RTL = $(POOL_RTL)
  CHECK_TOP_SDC_func = $(POOL_FUNC_SDC)
  CHECK_RTL_DIR = rtl
else
  $(error CHECK_TOP must be $(ECO1) or $(POOL))
endif
CHECK_TOP_FINAL = build/$(CHECK_TOP)/final
CHECK_TOP_SYNTH = build/$(CHECK_TOP)/synth
CHECK_TOP_SDC_shift = $(POOL_SHIFT_SDC)
export CHECK_RTL_DIR
ECO1_STAMPS := $(ECO1_BUILD)/stamps
ECO1_SRC := $(ECO1_BUILD)/src
# The RTL patch alone, then the bench's
ECO1_RTL_PATCHES := eco/rtl.patch
ECO1_TB_PATCHES := $(wildcard eco/tb.patch)
ECO1_PATCHES := $(ECO1_RTL_PATCHES) $(ECO1_TB_PATCHES)
ECO1_SOURCE_FILES := $(sort $(wildcard rtl/*.sv rtl/macro_models/*.sv tb/*.sv tb/*.sh))

# Patched copy of rtl/ and tb/
$(ECO1_STAMPS)/src: FORCE
	$(call content_stamp,$(ECO1_SOURCE_FILES) $(ECO1_PATCHES),$(ECO1_PATCHES))

$(ECO1_SRC)/applied.txt: $(ECO1_STAMPS)/src
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb $(ECO1_SRC)/
	@for patch in $(ECO1_PATCHES); do \
	  patch --batch --quiet -p1 -d $(ECO1_SRC) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	  echo "$$patch" >> $@.new; \
	done
	mv $@.new $@

.PHONY: eco-sources
eco-sources: $(ECO1_SRC)/applied.txt

# Synthesis of the patched top
# The same script and settings as release 1.0's top, on the patched copy and
# with the ECO's functional constraints.
ECO1_FUNC_SDC := constraints/$(ECO1).func.sdc
ECO1_SHIFT_SDC := $(POOL_SHIFT_SDC)
ECO1_RTL := $(patsubst rtl/%,$(ECO1_SRC)/rtl/%,$(POOL_RTL))
ECO1_SYNTH := $(ECO1_BUILD)/synth
ECO1_NETLIST := $(ECO1_SYNTH)/$(POOL).v
ECO1_SYNTH_ENV = $(POOL_SYNTH_ENV) SYNTH_OUT=$(ECO1_SYNTH) SYNTH_RTL='$(ECO1_RTL)' SYNTH_SDC=$(ECO1_FUNC_SDC)

$(ECO1_STAMPS)/synth: FORCE | $(call on_build,$(ECO1_SRC)/applied.txt $(POOL_PARTITION_LEF))
	$(call content_stamp,$(ECO1_RTL) $(ECO1_FUNC_SDC) $(POOL_FUNC_SDC) $(POOL_VIEWS) $(SYNTH_SCRIPT) tools/tools.mk,$(ECO1_SYNTH_ENV))

$(ECO1_NETLIST): SYNTH_THREADS := $(POOL_THREADS)
$(ECO1_NETLIST): $(ECO1_STAMPS)/synth
	@mkdir -p $(ECO1_SYNTH)
	$(ECO1_SYNTH_ENV) $(SYNTH_RUN) > $(ECO1_SYNTH)/synth.log 2>&1 || { tail -20 $(ECO1_SYNTH)/synth.log; exit 1; }
	@cat $(ECO1_SYNTH)/cell_counts.rpt

.PHONY: synth-eco1
synth-eco1: $(ECO1_NETLIST)

# ECO stage
# Starts from release 1.0's final database. eco/cones.py compares the
# registers of the bridge in both synthesized netlists and writes the edits;
# eco/eco1.tcl makes them, takes out the two hold buffers named below,
# legalizes the new cells with every other cell locked, and routes the
# changed nets incrementally.
ECO1_SCOPE := u_apb_bridge.
# Two of release 1.0's hold buffers leave the paths that flat timing missed
# at SS after the ECO's first build (-2.9 ps on m_rec_tready, -1.7 ps on
# scan_in[10]). Flat timing through each (`make flat-through`, run
# flat-through-1 on release 1.0's top; the ECO leaves those paths as they
# are) reads at FF: hold135685, on m_rec_tready's branch to the worst port
# registers, 25.0 ps hold in func and 26.4 ps in shift against its own
# 9.8 ps; hold166196, on scan_in[10], 168.7 ps and 180.5 ps against 16.5 ps.
# A trial stage that took them out of the first build (commit eca2337) read
# the top's timing at setup +14.8 ps and hold +7.9 ps, and flat timing passed
# at SS and FF in both modes.
ECO1_REMOVE_BUFFERS := hold135685 hold166196
ECO1_WORK := $(ECO1_BUILD)/orfs
ECO1_RESULTS := $(ECO1_WORK)/results/asap7/$(POOL)/base
ECO1_REPORTS := $(ECO1_WORK)/reports/asap7/$(POOL)/base
ECO1_CONES := $(ECO1_BUILD)/cones
ECO1_RUN_ORFS = $(subst $(abspath $(POOL_WORK)),$(abspath $(ECO1_WORK)),$(POOL_ECO_RUN)) \
  SDC_FILE=$(abspath $(ECO1_FUNC_SDC))
ECO1_EDIT_INPUTS := $(POOL_NETLIST) $(ECO1_NETLIST) eco/cones.py eco/eco1.tcl \
  $(POOL_FLOW)/eco_edits.tcl $(POOL_FLOW)/eco_route.tcl $(ECO1_FUNC_SDC) $(POOL_FUNC_SDC)

$(ECO1_STAMPS)/edit: FORCE | $(call on_build,$(POOL_FINAL)/$(POOL).v $(ECO1_NETLIST))
	$(call content_stamp,$(POOL_STAMPS)/final $(ECO1_EDIT_INPUTS),$(POOL_LAYOUT_SETTINGS) $(ECO1_SCOPE) $(ECO1_REMOVE_BUFFERS))

$(ECO1_RESULTS)/5_route.odb: $(ECO1_STAMPS)/edit
	rm -rf $(ECO1_WORK) $(ECO1_CONES)
	mkdir -p $(ECO1_RESULTS) $(ECO1_REPORTS) $(ECO1_CONES)
	python3 eco/cones.py --old $(POOL_NETLIST) --new $(ECO1_NETLIST) \
	  --liberty $(SYNTH_STD_LIBS) $(POOL_PARTITION_SLOW) --scope $(ECO1_SCOPE) \
	  --tcl $(ECO1_CONES)/edits.tcl --report $(ECO1_CONES)/cones.rpt
	$(ECO1_RUN_ORFS) run RUN_SCRIPT=$(abspath eco/eco1.tcl) \
	  ECO1_START=$(abspath $(POOL_RESULTS)/6_final.odb) ECO1_EDITS=$(abspath $(ECO1_CONES)/edits.tcl) \
	  ECO1_REPORT=$(abspath $(ECO1_CONES)/edits.rpt) ECO1_REMOVE_BUFFERS='$(ECO1_REMOVE_BUFFERS)' \
	  ECO_OUTPUT=5_route.odb \
	  > $(ECO1_REPORTS)/5_4_eco1.log 2>&1 || { tail -20 $(ECO1_REPORTS)/5_4_eco1.log; exit 1; }
	@grep '^eco' $(ECO1_REPORTS)/5_4_eco1.log $(ECO1_CONES)/edits.rpt | tail -4

.PHONY: eco1-edit
eco1-edit: $(ECO1_RESULTS)/5_route.odb

# Final database, DEF, netlist, GDS, parasitics and timing, as for release 1.0
ECO1_FINAL := $(ECO1_BUILD)/final
ECO1_FINAL_TIMING := $(ECO1_FINAL)/timing.json

$(ECO1_STAMPS)/final: FORCE | $(ECO1_RESULTS)/5_route.odb
	$(call content_stamp,$(ECO1_STAMPS)/edit $(PARTITION_FINAL)/$(PARTITION).gds $(POOL_FLOW)/parasitics.tcl $(POOL_FLOW)/final_timing.tcl $(POOL_EXTRACT_INPUTS),$(POOL_LAYOUT_SETTINGS) $(POOL_EXTRACT_RUN))

# As for release 1.0, the netlist first and the DEF last
$(ECO1_FINAL)/$(POOL).v: $(ECO1_STAMPS)/final
	$(ECO1_RUN_ORFS) do-finish do-gds
	@mkdir -p $(ECO1_FINAL)
	cp $(ECO1_RESULTS)/6_final.v $(ECO1_FINAL)/$(POOL).v
	cp $(ECO1_RESULTS)/6_final.gds $(ECO1_FINAL)/$(POOL).gds

$(ECO1_FINAL)/$(POOL).def: $(ECO1_FINAL)/$(POOL).v
	$(ECO1_RUN_ORFS) run RUN_SCRIPT=$(abspath $(POOL_FLOW)/parasitics.tcl) \
	  POOL_FINAL_DIR=$(abspath $(ECO1_FINAL)) > $(ECO1_FINAL)/parasitics.log 2>&1 \
	  || { tail -20 $(ECO1_FINAL)/parasitics.log; exit 1; }
	$(ECO1_RUN_ORFS) run RUN_SCRIPT=$(abspath $(POOL_FLOW)/final_timing.tcl) \
	  POOL_FINAL_DIR=$(abspath $(ECO1_FINAL)) POOL_FINAL_TIMING=$(abspath $(ECO1_FINAL_TIMING)) \
	  > $(ECO1_FINAL)/timing.log 2>&1 || { tail -20 $(ECO1_FINAL)/timing.log; exit 1; }
	@grep '^final timing:' $(ECO1_FINAL)/timing.log
	cp $(ECO1_RESULTS)/6_final.def $(ECO1_FINAL)/$(POOL).def

# Cells and nets that the ECO changed, against release 1.0's final DEF
$(ECO1_FINAL)/touched.rpt: $(ECO1_FINAL)/$(POOL).def eco/touched.py | $(call on_build,$(POOL_FINAL)/$(POOL).def)
	python3 eco/touched.py $(POOL_FINAL)/$(POOL).def $< --out $@

.PHONY: final-eco1
final-eco1: $(ECO1_FINAL)/$(POOL).def $(ECO1_FINAL)/touched.rpt
