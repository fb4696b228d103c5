# Memory BIST status checks: REFUSED where two starts meet, and the TAP's capture across the end of a run

ifndef sim_command
include tools/sim.mk
endif

MBIST_STATUS_BUILD := build/mbist_status
mbist_status_dir := tests/mbist_status

# Runs
# Each item runs its seeds side by side, two at a time, within the
# session's thread budget. A capture run polls 1,000 BIST runs.
MBIST_STATUS_JOBS ?= 2
MBIST_REFUSED_SEEDS ?= 1 2 3
MBIST_CAPTURE_SEEDS ?= 1 2 3 4
MBIST_CAPTURE_RUNS ?= 1000

# clk periods in ps, release 1.x's and the speed grade's
MBIST_STATUS_CLK_PS := 740.7
MBIST_STATUS_1500_CLK_PS := 666.7

# Sources
# Release 1.2 is rtl/ with ECO 1's patch, and the BIST status fix adds
# eco/eco2-rtl.patch. The speed grade reads its two changed files from
# rtl_1500/ and the rest from rtl/.
mbist_status_release := $(MBIST_STATUS_BUILD)/release/src
mbist_status_patched := $(MBIST_STATUS_BUILD)/patched/src
mbist_status_modules := bev_pkg.sv bev_mbist_ctrl.sv bev_tap.sv
mbist_status_1500_files := rtl/bev_pkg.sv rtl_1500/bev_mbist_ctrl.sv rtl_1500/bev_tap.sv
mbist_status_bench := $(mbist_status_dir)/partition_model.sv $(mbist_status_dir)/tap_driver.sv

# $(call mbist_status_copy,SRC,PATCHES)
mbist_status_copy = rm -rf $(1) && mkdir -p $(1) && cp -r rtl $(1)/ && \
  for patch in $(2); do \
    patch --batch --quiet -p1 -d $(1) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
  done

# $(call mbist_status_lists,SET,DESIGN_FILES,SYNC_FILE) writes the item's two source lists
# The capture item takes the synchronizer model in place of rtl/bev_sync.sv.
mbist_status_lists = mkdir -p $(MBIST_STATUS_BUILD)/$(1) && \
  realpath -e $(2) $(3) $(mbist_status_bench) $(mbist_status_dir)/refused_tb.sv > $(MBIST_STATUS_BUILD)/$(1)/refused.f && \
  realpath -e $(2) $(mbist_status_dir)/sync_model.sv $(mbist_status_bench) $(mbist_status_dir)/capture_tb.sv \
    > $(MBIST_STATUS_BUILD)/$(1)/capture.f

# $(call mbist_refused_runs,SET,CLK_PS)
mbist_refused_run = $(call sim_command,$(MBIST_STATUS_BUILD)/$(1)/refused.f,refused_tb,+clk_ps=$(2) $(3))
mbist_refused_runs = single '$(call mbist_refused_run,$(1),$(2),+test=single +seed=1)' \
  $(foreach seed,$(MBIST_REFUSED_SEEDS), \
    tap_first_$(seed) '$(call mbist_refused_run,$(1),$(2),+test=tap_first +seed=$(seed))' \
    apb_first_$(seed) '$(call mbist_refused_run,$(1),$(2),+test=apb_first +seed=$(seed))')

# $(call mbist_capture_runs,SET,CLK_PS)
# The run named nominal keeps every synchronizer bit on its nominal edge.
mbist_capture_run = $(call sim_command,$(MBIST_STATUS_BUILD)/$(1)/capture.f,capture_tb,+clk_ps=$(2) \
  +runs=$(MBIST_CAPTURE_RUNS) $(3))
mbist_capture_runs = $(foreach seed,$(MBIST_CAPTURE_SEEDS),seed_$(seed) '$(call mbist_capture_run,$(1),$(2),+seed=$(seed))') \
  nominal '$(call mbist_capture_run,$(1),$(2),+seed=1 +sync_nominal)'

mbist_status_item = MBIST_STATUS_JOBS=$(MBIST_STATUS_JOBS) bash $(mbist_status_dir)/status_check.sh

# Own messages of the two items, as the benches print them
mbist_refused_message := refused start lost
mbist_capture_message := capture mixes two status words

# Fixed sources
# Both items on release 1.2 with the fix, then on the speed grade's files.
.PHONY: mbist-status mbist-status-fault
mbist-status:
	@start=$$(date +%s); \
	  { $(call mbist_status_copy,$(mbist_status_patched),eco/rtl.patch eco/eco2-rtl.patch) && \
	    $(call mbist_status_lists,patched,$(addprefix $(mbist_status_patched)/rtl/,$(mbist_status_modules)),$(mbist_status_patched)/rtl/bev_sync.sv) && \
	    $(call mbist_status_lists,1500,$(mbist_status_1500_files),rtl/bev_sync.sv); } || \
	  { echo "MBIST STATUS FAIL: no sources"; exit 1; }; \
	  failed=0; \
	  $(mbist_status_item) "MBIST REFUSED PATCHED" $(MBIST_STATUS_BUILD)/patched/refused "" \
	    $(call mbist_refused_runs,patched,$(MBIST_STATUS_CLK_PS)) || failed=1; \
	  $(mbist_status_item) "MBIST CAPTURE PATCHED" $(MBIST_STATUS_BUILD)/patched/capture "" \
	    $(call mbist_capture_runs,patched,$(MBIST_STATUS_CLK_PS)) || failed=1; \
	  $(mbist_status_item) "MBIST REFUSED 1500" $(MBIST_STATUS_BUILD)/1500/refused "" \
	    $(call mbist_refused_runs,1500,$(MBIST_STATUS_1500_CLK_PS)) || failed=1; \
	  $(mbist_status_item) "MBIST CAPTURE 1500" $(MBIST_STATUS_BUILD)/1500/capture "" \
	    $(call mbist_capture_runs,1500,$(MBIST_STATUS_1500_CLK_PS)) || failed=1; \
	  seconds=$$(( $$(date +%s) - start )); \
	  if [ $$failed -eq 0 ]; then echo "MBIST STATUS PASS ($$seconds s)"; \
	  else echo "MBIST STATUS FAIL ($$seconds s)"; exit 1; fi

# Fault run on release 1.2
# Every meeting run of the first item and every seed of the second must
# fail, each failure with the item's own message. The single starts and
# refused checks must pass, and so must a capture run with every
# synchronizer bit at its nominal edge, so the second item's failures come
# from the bits that resolve apart.
mbist_release_misses := $(foreach seed,$(MBIST_REFUSED_SEEDS),tap_first_$(seed) apb_first_$(seed))
mbist_capture_misses := $(foreach seed,$(MBIST_CAPTURE_SEEDS),seed_$(seed))

mbist-status-fault:
	@start=$$(date +%s); \
	  { $(call mbist_status_copy,$(mbist_status_release),eco/rtl.patch) && \
	    $(call mbist_status_lists,release,$(addprefix $(mbist_status_release)/rtl/,$(mbist_status_modules)),$(mbist_status_release)/rtl/bev_sync.sv); } || \
	  { echo "MBIST STATUS FAULT FAIL: no sources"; exit 1; }; \
	  failed=0; \
	  MBIST_STATUS_MISSES='$(mbist_release_misses)' $(mbist_status_item) "MBIST REFUSED" \
	    $(MBIST_STATUS_BUILD)/release/refused "$(mbist_refused_message)" \
	    $(call mbist_refused_runs,release,$(MBIST_STATUS_CLK_PS)) || failed=1; \
	  MBIST_STATUS_MISSES='$(mbist_capture_misses)' $(mbist_status_item) "MBIST CAPTURE" \
	    $(MBIST_STATUS_BUILD)/release/capture "$(mbist_capture_message)" \
	    $(call mbist_capture_runs,release,$(MBIST_STATUS_CLK_PS)) || failed=1; \
	  seconds=$$(( $$(date +%s) - start )); \
	  if [ $$failed -eq 0 ]; then echo "MBIST STATUS FAULT PASS: both items fail on release 1.2 with their own messages ($$seconds s)"; \
	  else echo "MBIST STATUS FAULT FAIL ($$seconds s)"; exit 1; fi
