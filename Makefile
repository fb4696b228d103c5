# Lachlan-BEV build, checks and sign-off
# `make ci` is the test command; `make signoff` rebuilds every level and signs it off.

include flow.mk
include checks.mk

SIGNOFF := signoff
LEVELS := bev_partition bev_pool
CHECK_OUT := build/checks

.PHONY: ci model-check cases-check bench design-check mutants early stage-slack floorplan-check signoff

# Reference model and generated cases
model-check:
	python3 model/check_model.py

cases-check:
	python3 model/gen_cases.py > /dev/null
	git diff --exit-code --stat -- tests/cases

# Testbench on the RTL, every run
bench:
	bash tb/run.sh build/bench

# Sign-off checks that need only the sources
design-check:
	@for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench --out $(CHECK_OUT)/$$level.design || exit 1; \
	done

mutants:
	$(SIGNOFF) run signoff/bev_pool.toml --only mutants --out $(CHECK_OUT)/bev_pool.mutants


# Floorplan and scan targets of each placed level
# The check runs a second time on a copy whose first column-buffer macro is
# turned to R0, and must fail there, so a check that passes everything is seen.
FLOORPLAN_CHECK = $(VIEW_RUN) checks/floorplan_check.tcl

floorplan-check: place-partition place-pool
	@mkdir -p $(CHECK_OUT)
	CHECK_LEVEL=bev_partition CHECK_DEF=$(PARTITION_REPORTS)/3_place.def \
	  CHECK_CONFIG=$(PARTITION_FLOW)/config.mk CHECK_LEFS='$(PARTITION_LEFS)' \
	  $(FLOORPLAN_CHECK) > $(CHECK_OUT)/floorplan_partition.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|FLOORPLAN)' $(CHECK_OUT)/floorplan_partition.log; test $$status -eq 0
	CHECK_LEVEL=bev_pool CHECK_DEF=$(POOL_REPORTS)/3_place.def \
	  CHECK_CONFIG=$(POOL_FLOW)/config.mk CHECK_LEFS='$(POOL_LEFS)' \
	  $(FLOORPLAN_CHECK) > $(CHECK_OUT)/floorplan_pool.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|FLOORPLAN)' $(CHECK_OUT)/floorplan_pool.log; test $$status -eq 0
	sed -E '0,/u_bank0_depth.u_macro fakeram7_64x256 (.*) FN ;/s//u_bank0_depth.u_macro fakeram7_64x256 \1 N ;/' \
	  $(PARTITION_REPORTS)/3_place.def > $(CHECK_OUT)/turned_macro.def
	if CHECK_LEVEL=bev_partition CHECK_DEF=$(CHECK_OUT)/turned_macro.def \
	  CHECK_CONFIG=$(PARTITION_FLOW)/config.mk CHECK_LEFS='$(PARTITION_LEFS)' \
	  $(FLOORPLAN_CHECK) > $(CHECK_OUT)/floorplan_bad.log 2>&1; then \
	  echo "floorplan check passed a turned macro"; exit 1; \
	else grep -E '^FAIL' $(CHECK_OUT)/floorplan_bad.log; echo "floorplan check fails on a turned macro, as it must"; fi

# Constraints and taps of each placed level, before routing
early: place-partition place-pool
	$(SIGNOFF) run signoff/bev_partition.toml --early $(PARTITION_REPORTS)/3_place.def --out $(CHECK_OUT)/bev_partition.early
	$(SIGNOFF) run signoff/bev_pool.toml --early $(POOL_REPORTS)/3_place.def --out $(CHECK_OUT)/bev_pool.early

# Setup and hold against the open items: the partition as routed, the top as placed
PARTITION_FINAL_REPORT := $(PARTITION_WORK)/logs/asap7/$(PARTITION)/base/6_report.json

stage-slack: views-partition place-pool
	bash checks/stage_slack.sh bev_partition routed $(PARTITION_FINAL_REPORT)
	bash checks/stage_slack.sh bev_pool placed $(POOL_REPORTS)/place_summary.rpt

ci: model-check cases-check design-check mutants place-partition place-pool stage-slack floorplan-check early \
  views-partition

# Whole sign-off of every level, partition first, then the project's own checks
signoff: views-partition
	$(SIGNOFF) run signoff/bev_partition.toml --out build/signoff/bev_partition
	$(SIGNOFF) run signoff/bev_pool.toml --out build/signoff/bev_pool
	$(MAKE) reset-xprop RESET_XPROP_DESIGN=gates
	$(MAKE) bist-gates
	$(MAKE) floorplan-check

# Synthesis of both levels, with their cell counts
synth: synth-partition synth-pool
.PHONY: synth
