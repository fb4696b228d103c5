# ECO 2: the memory BIST status mend as an ECO on release 1.2's top
#
# Release 1.2's RTL, bench, constraints, flow and ECO 1 stay as they are.
# The mend is eco/eco2-rtl.patch, applied after ECO 1's patch to a copy of
# the sources, and the ECO stage carries the changed registers of the BIST
# control and the TAP into ECO 1's final routed top (eco/README.rst).

ECO2 := bev_pool_eco2
ECO2_BUILD := build/$(ECO2)
ECO2_STAMPS := $(ECO2_BUILD)/stamps
ECO2_SRC := $(ECO2_BUILD)/src

# The top that the project's checks and the hand-off take
# The Makefile reads eco.mk with ECO 1's top in place of ECO 2's, since
# eco.mk knows release 1.0's and 1.1's tops only, and ECO 2's names are set
# here.
ifeq ($(CHECK_TOP_ECO2),1)
  override CHECK_TOP := $(ECO2)
  override CHECK_TOP_BUILT = final-eco2
  override CHECK_TOP_RTL = $(ECO2_RTL)
  override CHECK_TOP_SDC_func = $(ECO2_FUNC_SDC)
  override CHECK_RTL_DIR = $(ECO2_SRC)/rtl
endif

# Patched copy of rtl/ and tb/
# ECO 1's patch first, then the mend, then the bench's
ECO2_RTL_PATCHES := eco/rtl.patch eco/eco2-rtl.patch
ECO2_TB_PATCHES := eco/tb.patch
ECO2_PATCHES := $(ECO2_RTL_PATCHES) $(ECO2_TB_PATCHES)

$(ECO2_STAMPS)/src: FORCE
	$(call content_stamp,$(ECO1_SOURCE_FILES) $(ECO2_PATCHES),$(ECO2_PATCHES))

$(ECO2_SRC)/applied.txt: $(ECO2_STAMPS)/src
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r rtl tb $(ECO2_SRC)/
	@for patch in $(ECO2_PATCHES); do \
	  patch --batch --quiet -p1 -d $(ECO2_SRC) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	  echo "$$patch" >> $@.new; \
	done
	mv $@.new $@

.PHONY: eco2-sources
eco2-sources: $(ECO2_SRC)/applied.txt

# Synthesis of the patched top
# The same script and settings as release 1.0's top. The mend adds no
# crossing and no port, so ECO 1's functional constraints serve.
ECO2_FUNC_SDC := $(ECO1_FUNC_SDC)
ECO2_RTL := $(patsubst rtl/%,$(ECO2_SRC)/rtl/%,$(POOL_RTL))
ECO2_SYNTH := $(ECO2_BUILD)/synth
ECO2_NETLIST := $(ECO2_SYNTH)/$(POOL).v
ECO2_SYNTH_ENV = $(POOL_SYNTH_ENV) SYNTH_OUT=$(ECO2_SYNTH) SYNTH_RTL='$(ECO2_RTL)' SYNTH_SDC=$(ECO2_FUNC_SDC)

$(ECO2_STAMPS)/synth: FORCE | $(call on_build,$(ECO2_SRC)/applied.txt $(POOL_PARTITION_LEF))
	$(call content_stamp,$(ECO2_RTL) $(ECO2_FUNC_SDC) $(POOL_FUNC_SDC) $(POOL_VIEWS) $(SYNTH_SCRIPT) tools/tools.mk,$(ECO2_SYNTH_ENV))

$(ECO2_NETLIST): SYNTH_THREADS := $(POOL_THREADS)
$(ECO2_NETLIST): $(ECO2_STAMPS)/synth
	@mkdir -p $(ECO2_SYNTH)
	$(ECO2_SYNTH_ENV) $(SYNTH_RUN) > $(ECO2_SYNTH)/synth.log 2>&1 || { tail -20 $(ECO2_SYNTH)/synth.log; exit 1; }
	@cat $(ECO2_SYNTH)/cell_counts.rpt

.PHONY: synth-eco2
synth-eco2: $(ECO2_NETLIST)

# ECO stage
# Starts from ECO 1's final database. eco/eco2_cones.py (eco/cones.py with
# one rule more) compares the registers of each scope in ECO 1's synthesized
# netlist and ECO 2's, one scope a run. eco/eco1.tcl then makes the edits,
# which eco/eco2_edits.tcl joins for it: the changed cones and new registers
# go in, what fed the old D pins alone is swept, the new cells are legalized
# with every other cell locked, and the changed nets are routed
# incrementally. eco/eco2_names.tcl then gives the new registers the escaped
# names that the rest of the database uses. ECO 1's two hold buffers are gone
# already, so none is named.
ECO2_SCOPES := u_mbist_ctrl u_tap
ECO2_WORK := $(ECO2_BUILD)/orfs
ECO2_RESULTS := $(ECO2_WORK)/results/asap7/$(POOL)/base
ECO2_REPORTS := $(ECO2_WORK)/reports/asap7/$(POOL)/base
ECO2_CONES := $(ECO2_BUILD)/cones
ECO2_RUN_ORFS = $(subst $(abspath $(POOL_WORK)),$(abspath $(ECO2_WORK)),$(POOL_ECO_RUN)) \
  SDC_FILE=$(abspath $(ECO2_FUNC_SDC))
ECO2_EDIT_INPUTS := $(ECO1_NETLIST) $(ECO2_NETLIST) eco/cones.py eco/eco2_cones.py eco/eco1.tcl eco/eco2_edits.tcl eco/eco2_names.tcl \
  $(POOL_FLOW)/eco_edits.tcl $(POOL_FLOW)/eco_route.tcl $(ECO2_FUNC_SDC) $(POOL_FUNC_SDC)

$(ECO2_STAMPS)/edit: FORCE | $(call on_build,$(ECO1_FINAL)/$(POOL).def $(ECO2_NETLIST))
	$(call content_stamp,$(ECO1_STAMPS)/final $(ECO2_EDIT_INPUTS),$(POOL_LAYOUT_SETTINGS) $(ECO2_SCOPES))

$(ECO2_RESULTS)/5_route.odb: $(ECO2_STAMPS)/edit
	rm -rf $(ECO2_WORK) $(ECO2_CONES)
	mkdir -p $(ECO2_RESULTS) $(ECO2_REPORTS) $(ECO2_CONES)
	for scope in $(ECO2_SCOPES); do \
	  python3 eco/eco2_cones.py --old $(ECO1_NETLIST) --new $(ECO2_NETLIST) \
	    --liberty $(SYNTH_STD_LIBS) $(POOL_PARTITION_SLOW) --scope $$scope. --prefix eco2_$$scope \
	    --tcl $(ECO2_CONES)/edits_$$scope.tcl --report $(ECO2_CONES)/cones_$$scope.rpt || exit 1; \
	done
	$(ECO2_RUN_ORFS) run RUN_SCRIPT=$(abspath eco/eco1.tcl) \
	  ECO1_START=$(abspath $(ECO1_RESULTS)/6_final.odb) ECO1_EDITS=$(abspath eco/eco2_edits.tcl) \
	  ECO2_EDITS='$(foreach scope,$(ECO2_SCOPES),$(abspath $(ECO2_CONES)/edits_$(scope).tcl))' \
	  ECO2_JOINED=$(abspath $(ECO2_CONES)/edits.tcl) ECO1_REPORT=$(abspath $(ECO2_CONES)/edits.rpt) \
	  ECO1_REMOVE_BUFFERS='' ECO_OUTPUT=5_route.odb \
	  > $(ECO2_REPORTS)/5_4_eco2.log 2>&1 || { tail -20 $(ECO2_REPORTS)/5_4_eco2.log; exit 1; }
	$(ECO2_RUN_ORFS) run RUN_SCRIPT=$(abspath eco/eco2_names.tcl) ECO_OUTPUT=5_route.odb \
	  > $(ECO2_REPORTS)/5_4_eco2_names.log 2>&1 || { tail -20 $(ECO2_REPORTS)/5_4_eco2_names.log; exit 1; }
	@grep '^eco' $(ECO2_REPORTS)/5_4_eco2.log $(ECO2_REPORTS)/5_4_eco2_names.log $(ECO2_CONES)/edits.rpt | tail -5

.PHONY: eco2-edit
eco2-edit: $(ECO2_RESULTS)/5_route.odb

# Final database, DEF, netlist, GDS, parasitics and timing, as for ECO 1
ECO2_FINAL := $(ECO2_BUILD)/final
ECO2_FINAL_TIMING := $(ECO2_FINAL)/timing.json

$(ECO2_STAMPS)/final: FORCE | $(ECO2_RESULTS)/5_route.odb
	$(call content_stamp,$(ECO2_STAMPS)/edit $(PARTITION_FINAL)/$(PARTITION).gds $(POOL_FLOW)/parasitics.tcl $(POOL_FLOW)/final_timing.tcl $(POOL_EXTRACT_INPUTS),$(POOL_LAYOUT_SETTINGS) $(POOL_EXTRACT_RUN))

$(ECO2_FINAL)/$(POOL).v: $(ECO2_STAMPS)/final
	$(ECO2_RUN_ORFS) do-finish do-gds
	@mkdir -p $(ECO2_FINAL)
	cp $(ECO2_RESULTS)/6_final.v $(ECO2_FINAL)/$(POOL).v
	cp $(ECO2_RESULTS)/6_final.gds $(ECO2_FINAL)/$(POOL).gds

$(ECO2_FINAL)/$(POOL).def: $(ECO2_FINAL)/$(POOL).v
	$(ECO2_RUN_ORFS) run RUN_SCRIPT=$(abspath $(POOL_FLOW)/parasitics.tcl) \
	  POOL_FINAL_DIR=$(abspath $(ECO2_FINAL)) > $(ECO2_FINAL)/parasitics.log 2>&1 \
	  || { tail -20 $(ECO2_FINAL)/parasitics.log; exit 1; }
	$(ECO2_RUN_ORFS) run RUN_SCRIPT=$(abspath $(POOL_FLOW)/final_timing.tcl) \
	  POOL_FINAL_DIR=$(abspath $(ECO2_FINAL)) POOL_FINAL_TIMING=$(abspath $(ECO2_FINAL_TIMING)) \
	  > $(ECO2_FINAL)/timing.log 2>&1 || { tail -20 $(ECO2_FINAL)/timing.log; exit 1; }
	@grep '^final timing:' $(ECO2_FINAL)/timing.log
	cp $(ECO2_RESULTS)/6_final.def $(ECO2_FINAL)/$(POOL).def

# Cells and nets that ECO 2 changed, against ECO 1's final DEF
$(ECO2_FINAL)/touched.rpt: $(ECO2_FINAL)/$(POOL).def eco/touched.py | $(call on_build,$(ECO1_FINAL)/$(POOL).def)
	python3 eco/touched.py $(ECO1_FINAL)/$(POOL).def $< --out $@

.PHONY: final-eco2
final-eco2: $(ECO2_FINAL)/$(POOL).def $(ECO2_FINAL)/touched.rpt
