# Simulation checks: outputs known after reset, and memory BIST on the netlist

include tools/sim.mk

CHECKS_BUILD := build/checks

# Kit cell models
# The RTL's wrappers and the netlists both use kit cells, so every run takes
# the kit's own models. They are written again on each run, in a second.
CHECK_CELL_MODELS := $(CHECKS_BUILD)/cells/asap7_cells.v
export CHECK_CELL_MODELS

# Netlists, the synthesized ones until the final ones exist
CHECK_POOL_NETLIST ?= build/bev_pool/synth/bev_pool.v
CHECK_PARTITION_NETLIST ?= build/bev_partition/synth/bev_partition.v
export CHECK_POOL_NETLIST CHECK_PARTITION_NETLIST

# $(call check_build,NAME,FAULT)
check_build = $(CHECKS_BUILD)/$(1)$(if $(2),_$(basename $(notdir $(2))))

# Reset check
# One four-state run from unknown values, then runs from random two-state
# starts. RESET_XPROP_DESIGN is rtl or gates, and RESET_XPROP_FAULT names a
# patch that is applied to a copy of the RTL.
RESET_XPROP_DESIGN ?= rtl
RESET_XPROP_FAULT ?=
RESET_XPROP_SEEDS ?= $(if $(filter gates,$(RESET_XPROP_DESIGN)),1 2 3,1 2 3 4 5 6 7 8)
RESET_XPROP_BUILD = $(call check_build,reset_xprop_$(RESET_XPROP_DESIGN),$(RESET_XPROP_FAULT))
RESET_XPROP_OPTIONS = $(if $(filter gates,$(RESET_XPROP_DESIGN)),$(sim_gate_level))
RESET_XPROP_RUN = $(call sim_command,$(RESET_XPROP_BUILD)/sources.f,reset_xprop_tb,$(RESET_XPROP_OPTIONS) $(1))

.PHONY: reset-xprop
reset-xprop:
	@{ bash tests/kit_cell_models.sh $(CHECK_CELL_MODELS) && \
	  bash tests/sim_sources.sh $(RESET_XPROP_DESIGN) tests/reset_xprop_tb.sv $(RESET_XPROP_BUILD) $(RESET_XPROP_FAULT); } || \
	  { echo "RESET XPROP FAIL"; exit 1; }
	@bash tests/sim_check.sh "RESET XPROP" $(RESET_XPROP_BUILD) \
	  four_state '$(call RESET_XPROP_RUN,+order=core_last)' \
	  $(foreach seed,$(RESET_XPROP_SEEDS),random_$(seed) '$(call RESET_XPROP_RUN,$(call sim_random_start,$(seed)) +order=minimum)')

# Memory BIST on the netlist
# The top and partition netlists with our macro models. BIST_GATES_FAULT names
# a patch of the macro models.
BIST_GATES_FAULT ?=
BIST_GATES_SEEDS ?= 1 2
BIST_GATES_BUILD = $(call check_build,bist_gates,$(BIST_GATES_FAULT))
BIST_GATES_RUN = $(call sim_command,$(BIST_GATES_BUILD)/sources.f,bist_gates_tb,$(sim_gate_level) $(1))

.PHONY: bist-gates
bist-gates:
	@{ bash tests/kit_cell_models.sh $(CHECK_CELL_MODELS) && \
	  bash tests/sim_sources.sh gates tests/bist_gates_tb.sv $(BIST_GATES_BUILD) $(BIST_GATES_FAULT); } || \
	  { echo "BIST GATES FAIL"; exit 1; }
	@bash tests/sim_check.sh "BIST GATES" $(BIST_GATES_BUILD) \
	  four_state '$(call BIST_GATES_RUN,+order=core_last)' \
	  $(foreach seed,$(BIST_GATES_SEEDS),random_$(seed) '$(call BIST_GATES_RUN,$(call sim_random_start,$(seed)) +order=minimum)')
