# Power-on check of the APB bridge

ifndef sim_command
include tools/sim.mk
endif

# RTL folder
# The ECO's patched copy by default, made by eco-sources, so this file is
# included after eco.mk. POWER_ON_RTL=rtl runs release 1.0's frozen RTL.
POWER_ON_RTL ?= $(ECO1_SRC)/rtl
power_on_frozen = $(filter $(abspath rtl),$(abspath $(POWER_ON_RTL)))
POWER_ON_NAME = $(if $(power_on_frozen),frozen,$(subst /,_,$(patsubst build/%,%,$(patsubst %/,%,$(POWER_ON_RTL)))))
POWER_ON_BUILD = build/power_on/$(POWER_ON_NAME)
POWER_ON_CELLS := build/power_on/cells/asap7_cells.v

# $(call power_on_run,SEED,PLUSARGS), or from all ones with the seed "ones"
power_on_start = $(if $(filter ones,$(1)),$(sim_ones_start),$(call sim_random_start,$(1)))
power_on_run = $(call sim_command,$(POWER_ON_BUILD)/sources.f,power_on_tb,$(call power_on_start,$(1)) $(2))

# Runs
# Every run starts the engine from two-state values, random or all ones. The
# forced runs then set the APB side to a pending write, with the
# synchronizers that carry presetn and blocked at the values that let the
# core side take it first. pclk starts after the core has left reset unless
# it starts early, with rst_n at its minimum for the pclk period. Seeds 19
# and 53 are two of the four seeds among 1 to 60 whose random start alone
# gives such a request, and so does a start from all ones. A core lag
# releases rst_n that long after presetn, with reads already under way: 45 ns
# ends the second read with PSLVERR after the release.
# The sweeps put presetn, or rst_n alone and with presetn, in every phase of
# a transfer in mid-traffic. The longest runs come first, since three go
# side by side.
POWER_ON_RUNS = \
  presetn_sweep_slow_pclk '$(call power_on_run,6,+sweep=presetn +events=20 +pclk_ps=40000)' \
  forced_slow_pclk '$(call power_on_run,1,+apb_start=forced +pclk_ps=40000)' \
  random_slow_pclk_3 '$(call power_on_run,3,+pclk_ps=40000)' \
  presetn_sweep '$(call power_on_run,5,+sweep=presetn +events=48)' \
  rst_n_sweep '$(call power_on_run,7,+sweep=rst_n +events=48)' \
  random_apb_first_lag_8 '$(call power_on_run,8,+order=apb_first +core_lag_ps=45000)' \
  forced_core_first '$(call power_on_run,1,+apb_start=forced)' \
  forced_apb_first '$(call power_on_run,1,+apb_start=forced +order=apb_first)' \
  forced_pclk_early '$(call power_on_run,1,+apb_start=forced +pclk_start=early)' \
  random_1 '$(call power_on_run,1,)' \
  random_2 '$(call power_on_run,2,)' \
  random_19 '$(call power_on_run,19,)' \
  random_53 '$(call power_on_run,53,)' \
  ones '$(call power_on_run,ones,)' \
  random_apb_first_4 '$(call power_on_run,4,+order=apb_first)' \
  random_pclk_early_2 '$(call power_on_run,2,+pclk_start=early)'

# Listed misses on the frozen RTL
# Release 1.0's core side takes the APB side's power-on request when rst_n
# is released first. It has no copy of presetn either, so it can take a
# request that the APB side raised around a fall of presetn until the APB
# side's own reset clears it, later than the specification's 3 clk edges,
# and its releases by presetn end with no PSLVERR for the rst_n sweep to
# time. These runs must fail there, or the check fails.
POWER_ON_MISSES = $(if $(power_on_frozen),forced_core_first forced_slow_pclk random_19 random_53 ones \
  presetn_sweep presetn_sweep_slow_pclk rst_n_sweep)

.PHONY: power-on power-on-frozen
power-on: $(if $(filter $(ECO1_SRC)/%,$(POWER_ON_RTL)),$(ECO1_SRC)/applied.txt)
	@{ test -f $(POWER_ON_RTL)/bev_apb_bridge.sv || { echo "no RTL in $(POWER_ON_RTL)"; false; }; } && \
	  bash tests/kit_cell_models.sh $(POWER_ON_CELLS) && \
	  mkdir -p $(POWER_ON_BUILD) && \
	  { realpath $(POWER_ON_CELLS) $(POWER_ON_RTL)/bev_pkg.sv && \
	    ls $(POWER_ON_RTL)/*.sv | grep -v '/bev_pkg\.sv$$' | xargs realpath && \
	    ls $(POWER_ON_RTL)/macro_models/*.sv | xargs realpath && \
	    realpath tests/power_on_tb.sv; } > $(POWER_ON_BUILD)/sources.f || \
	  { echo "POWER ON FAIL"; exit 1; }
	@SIM_CHECK_JOBS=$(CHECK_SIM_JOBS) SIM_CHECK_TIMEOUT=300 SIM_CHECK_MISSES='$(POWER_ON_MISSES)' \
	  bash tests/sim_check.sh "POWER ON" $(POWER_ON_BUILD) $(POWER_ON_RUNS)

power-on-frozen:
	@$(MAKE) --no-print-directory power-on POWER_ON_RTL=rtl

# Fault run
# ECO 1's patched RTL with the core side's copy of presetn held high, as
# sign-off's surviving mutant 20 of the top leaves it: the check must fail.
POWER_ON_FAULT_PATCH := tests/faults/preset_copy_stuck.patch
POWER_ON_FAULT_RTL := build/power_on_fault/rtl

.PHONY: power-on-fault
power-on-fault: $(ECO1_SRC)/applied.txt
	rm -rf $(POWER_ON_FAULT_RTL)
	mkdir -p $(dir $(POWER_ON_FAULT_RTL))
	cp -r $(ECO1_SRC)/rtl $(POWER_ON_FAULT_RTL)
	patch --batch --quiet -p1 -d $(POWER_ON_FAULT_RTL) < $(POWER_ON_FAULT_PATCH)
	@if $(MAKE) --no-print-directory power-on POWER_ON_RTL=$(POWER_ON_FAULT_RTL); then \
	  echo "POWER ON FAULT FAIL: the check passed with the copy of presetn held high"; exit 1; \
	else echo "POWER ON FAULT PASS: the check fails with the copy of presetn held high"; fi
