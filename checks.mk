# Simulation checks: outputs known after reset, memory BIST and scan shift on the netlists

include tools/sim.mk

CHECKS_BUILD := build/checks

# Kit cell models
# The RTL's wrappers and the netlists both use kit cells, so every run takes
# the kit's own models. They are written again on each run, in a second.
CHECK_CELL_MODELS := $(CHECKS_BUILD)/cells/asap7_cells.v
export CHECK_CELL_MODELS

# Netlists
# The final netlists of both levels, or the synthesized ones with
# CHECK_NETLISTS=synth. A missing netlist fails the check, so a run never
# falls back to the other kind.
CHECK_NETLISTS ?= final
CHECK_POOL_NETLIST ?= build/$(CHECK_TOP)/$(CHECK_NETLISTS)/bev_pool.v
CHECK_PARTITION_NETLIST ?= build/bev_partition/$(CHECK_NETLISTS)/bev_partition.v
export CHECK_POOL_NETLIST CHECK_PARTITION_NETLIST

# $(call check_build,NAME,FAULT)
check_build = $(CHECKS_BUILD)/$(1)$(if $(2),_$(basename $(notdir $(2))))

# Reset check
# Two four-state runs from unknown values, with rst_n released after presetn
# and before it, then runs from random two-state starts. RESET_XPROP_DESIGN
# is rtl or gates, and RESET_XPROP_FAULT names a patch that is applied to a
# copy of the RTL. A netlist run from a random start takes about 3.5 minutes
# against 2 seconds on the RTL, so the netlists get one seed by default and
# the RTL eight.
RESET_XPROP_DESIGN ?= rtl
RESET_XPROP_FAULT ?=
RESET_XPROP_SEEDS ?= $(if $(filter gates,$(RESET_XPROP_DESIGN)),1,1 2 3 4 5 6 7 8)
RESET_XPROP_JOBS = $(if $(filter gates,$(RESET_XPROP_DESIGN)),$(CHECK_SIM_GATE_JOBS),$(CHECK_SIM_JOBS))
RESET_XPROP_KIND = $(if $(filter gates,$(RESET_XPROP_DESIGN)),gates_$(CHECK_NETLISTS),$(RESET_XPROP_DESIGN))
RESET_XPROP_BUILD = $(call check_build,reset_xprop_$(RESET_XPROP_KIND),$(RESET_XPROP_FAULT))
RESET_XPROP_OPTIONS = $(if $(filter gates,$(RESET_XPROP_DESIGN)),$(sim_gate_level))
RESET_XPROP_RUN = $(call sim_command,$(RESET_XPROP_BUILD)/sources.f,reset_xprop_tb,$(RESET_XPROP_OPTIONS) $(1))

# Listed miss on release 1.0's netlists (CHECK_TOP=bev_pool)
# With the core released first, release 1.0's bridge leaves core reset while
# its request synchronizer still holds unknown samples of the APB side, which
# presetn has not yet cleared. blocked, the core state and ack then go unknown
# for good, and so do pready and pslverr from the first access on. The RTL run
# passes because an if statement takes an unknown condition as false. ECO 1
# fixes the cause, so its netlists list nothing. A listed run must still fail,
# or the check fails.
RESET_XPROP_MISSES = $(if $(filter gates,$(RESET_XPROP_DESIGN)),$(if $(filter $(POOL),$(CHECK_TOP)),four_state_core_first))

.PHONY: reset-xprop
reset-xprop:
	@{ bash tests/kit_cell_models.sh $(CHECK_CELL_MODELS) && \
	  bash tests/sim_sources.sh $(RESET_XPROP_DESIGN) tests/reset_xprop_tb.sv $(RESET_XPROP_BUILD) $(RESET_XPROP_FAULT); } || \
	  { echo "RESET XPROP FAIL"; exit 1; }
	@SIM_CHECK_JOBS=$(RESET_XPROP_JOBS) SIM_CHECK_MISSES='$(RESET_XPROP_MISSES)' \
	  bash tests/sim_check.sh "RESET XPROP" $(RESET_XPROP_BUILD) \
	  four_state '$(call RESET_XPROP_RUN,+order=core_last)' \
	  four_state_core_first '$(call RESET_XPROP_RUN,+order=minimum)' \
	  $(foreach seed,$(RESET_XPROP_SEEDS),random_$(seed) '$(call RESET_XPROP_RUN,$(call sim_random_start,$(seed)) +order=minimum)')

# Memory BIST on the netlists
# The top and partition netlists with our macro models, in func mode
# (test_mode and scan_en held low). BIST_GATES_FAULT names a patch of the
# macro models.
BIST_GATES_FAULT ?=
BIST_GATES_SEEDS ?= 1
BIST_GATES_BUILD = $(call check_build,bist_gates_$(CHECK_NETLISTS),$(BIST_GATES_FAULT))
BIST_GATES_RUN = $(call sim_command,$(BIST_GATES_BUILD)/sources.f,bist_gates_tb,$(sim_gate_level) $(1))

.PHONY: bist-gates
bist-gates:
	@{ bash tests/kit_cell_models.sh $(CHECK_CELL_MODELS) && \
	  bash tests/sim_sources.sh gates tests/bist_gates_tb.sv $(BIST_GATES_BUILD) $(BIST_GATES_FAULT); } || \
	  { echo "BIST GATES FAIL"; exit 1; }
	@SIM_CHECK_JOBS=$(CHECK_SIM_GATE_JOBS) bash tests/sim_check.sh "BIST GATES" $(BIST_GATES_BUILD) \
	  four_state '$(call BIST_GATES_RUN,+order=core_last)' \
	  $(foreach seed,$(BIST_GATES_SEEDS),random_$(seed) '$(call BIST_GATES_RUN,$(call sim_random_start,$(seed)) +order=minimum)')

# Scan shift
# A pattern through every chain of the level in shift mode, the top's with
# its six partitions and the three staggered shift clocks. Lengths and
# polarities come from the scan chain files of the hand-off, which
# handoff_extra.mk writes from the final databases and makes prerequisites
# of these targets, and a trace of the netlist must agree with them flop by
# flop. SCAN_SHIFT_FAULT names a script that breaks a chain in a copy of the
# partition netlist.
CHECK_PARTITION_CHAINS ?= $(PARTITION_BUILD)/scan/$(PARTITION)_scan_chains.txt
CHECK_POOL_CHAINS ?= build/$(or $(CHECK_TOP),$(POOL))/scan/$(POOL)_scan_chains.txt
export CHECK_PARTITION_CHAINS CHECK_POOL_CHAINS
SCAN_SHIFT_FAULT ?=
scan_shift_build = $(call check_build,scan_shift_$(1)_$(CHECK_NETLISTS),$(SCAN_SHIFT_FAULT))
scan_shift_run = $(call sim_command,$(call scan_shift_build,$(1))/sources.f,scan_shift_$(1)_tb,$(sim_gate_level) \
  -f $(call scan_shift_build,$(1))/chains.f)

.PHONY: scan-shift-partition scan-shift-pool scan-sim
scan-shift-partition scan-shift-pool: scan-shift-%:
	@bash tests/kit_cell_models.sh $(CHECK_CELL_MODELS) || { echo "SCAN SHIFT $$(echo $* | tr a-z A-Z) FAIL"; exit 1; }
	@bash tests/scan_shift.sh $* $(call scan_shift_build,$*) '$(call scan_shift_run,$*)' $(SCAN_SHIFT_FAULT)

scan-sim: scan-shift-partition scan-shift-pool

# Equivalence of each level's last netlist with its RTL
# Both sides leave out scan_out and hold scan_en and test_mode low, as the
# inserted scan ports of the sign-off settings ask. The SRAMs in the
# partition and the partitions at the top are compared at their pins.
# The netlists are built first unless CHECKS_ON_BUILT is set (see the
# Makefile). EQUIV_FAULT=1 changes the function of one gate in the copy of the netlist,
# and equiv-fault must see the partition check fail on it.
EQUIV_FAULT ?=
EQUIV_HELD := scan_en=0 test_mode=0
EQUIV_PARTITION_NETLIST ?= $(PARTITION_FINAL)/$(PARTITION).v
EQUIV_POOL_NETLIST ?= $(CHECK_TOP_FINAL)/$(POOL).v

# A netlist that the router writes from a layout database of the top, for
# a check before the final netlist exists: EQUIV_POOL_STAGE=5_1_grt
EQUIV_POOL_STAGE ?=
ifneq ($(strip $(EQUIV_POOL_STAGE)),)
EQUIV_POOL_NETLIST := $(CHECKS_BUILD)/netlists/$(POOL)_$(EQUIV_POOL_STAGE).v

$(EQUIV_POOL_NETLIST): FORCE
	@test -f $(POOL_RESULTS)/$(EQUIV_POOL_STAGE).odb || { echo "EQUIV POOL FAIL: no $(POOL_RESULTS)/$(EQUIV_POOL_STAGE).odb"; exit 1; }
	@mkdir -p $(dir $@)
	@printf 'read_db %s\nwrite_verilog %s\n' $(POOL_RESULTS)/$(EQUIV_POOL_STAGE).odb $@ > $@.tcl
	$(let PNR_THREADS,1,$(PNR_RUN)) $@.tcl > $@.log 2>&1 || { tail -5 $@.log; exit 1; }
endif

# $(call equiv_partition,OUT_DIR,FAULT)
equiv_partition = EQUIV_TITLE="EQUIV PARTITION" EQUIV_TOP=$(PARTITION) EQUIV_RTL='$(PARTITION_RTL)' \
  EQUIV_LIBS='$(SYNTH_STD_LIBS) $(SYNTH_MACRO_LIBS)' EQUIV_NETLIST=$(EQUIV_PARTITION_NETLIST) \
  EQUIV_STAGES=$(PARTITION_SYNTH)/stages EQUIV_CLOCKS=clk EQUIV_CONSTANTS='$(EQUIV_HELD)' \
  EQUIV_REMOVED=scan_out EQUIV_OUT=$(1) EQUIV_FAULT=$(2) $(EQUIV_RUN)

.PHONY: equiv-partition equiv-pool equiv-fault

equiv-partition: $(call on_build,$(PARTITION_NETLIST) $(EQUIV_PARTITION_NETLIST))
	@$(call equiv_partition,$(CHECKS_BUILD)/equiv_partition$(if $(EQUIV_FAULT),_fault),$(EQUIV_FAULT))

# Clocks of every mode, partitions' shift clocks included
equiv-pool: $(call on_build,$(CHECK_TOP_SYNTH)/$(POOL).v $(EQUIV_POOL_NETLIST))
	@EQUIV_TITLE="EQUIV POOL" EQUIV_TOP=$(POOL) EQUIV_RTL='$(CHECK_TOP_RTL)' \
	  EQUIV_LIBS='$(SYNTH_STD_LIBS) $(POOL_PARTITION_SLOW)' EQUIV_NETLIST=$(EQUIV_POOL_NETLIST) \
	  EQUIV_STAGES=$(CHECK_TOP_SYNTH)/stages EQUIV_CLOCKS='clk pclk tck shift_clk0 shift_clk1 shift_clk2' \
	  EQUIV_CONSTANTS='$(EQUIV_HELD)' EQUIV_REMOVED=scan_out \
	  EQUIV_OUT=$(CHECKS_BUILD)/equiv_pool$(if $(EQUIV_FAULT),_fault) EQUIV_FAULT=$(EQUIV_FAULT) $(EQUIV_RUN)

equiv-fault: $(call on_build,$(PARTITION_NETLIST) $(EQUIV_PARTITION_NETLIST))
	@mkdir -p $(CHECKS_BUILD)
	@if $(call equiv_partition,$(CHECKS_BUILD)/equiv_partition_fault,1) > $(CHECKS_BUILD)/equiv_fault.log 2>&1; then \
	  cat $(CHECKS_BUILD)/equiv_fault.log; echo "equivalence check passed a changed gate"; exit 1; \
	elif grep -q 'exit 1 (not equivalent)' $(CHECKS_BUILD)/equiv_fault.log; then \
	  grep -E '^fault|exit 1|Found difference' $(CHECKS_BUILD)/equiv_fault.log; \
	  echo "equivalence check fails on a changed gate, as it must"; \
	else cat $(CHECKS_BUILD)/equiv_fault.log; echo "equivalence check failed on a changed gate without a difference"; exit 1; fi
