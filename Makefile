# Lachlan-BEV build, checks and sign-off
# `make ci` is the test command; `make signoff` rebuilds every level and signs it off.

# Checks on a finished build
# With CHECKS_ON_BUILT=1 the checks, and ECO 1's stages, drop their
# prerequisites on earlier stages, so that several of them can run side by
# side on one finished build without two makes checking the same stage
# stamps at once.
CHECKS_ON_BUILT ?=
on_build = $(if $(CHECKS_ON_BUILT),,$(1))

# Speed grade
# GRADE=1500 runs the same targets on the 1.5 GHz speed grade's sources,
# settings and build folders (grade_1500.mk), and `make 1500-TARGET` is
# short for it.
GRADE ?=
GRADE_SUFFIX :=
ifeq ($(GRADE),1500)
  include grade_1500.mk
else ifneq ($(GRADE),)
  $(error GRADE must be empty or 1500)
endif

include flow.mk
# The checks take ECO 2's top unless CHECK_TOP names another. eco.mk knows
# release 1.0's and 1.1's tops only, so it reads ECO 1's in place of ECO 2's,
# and eco2.mk sets ECO 2's after it.
CHECK_TOP ?= bev_pool_eco2
ifeq ($(filter $(CHECK_TOP),bev_pool_eco2 bev_pool_eco1 bev_pool),)
  $(error CHECK_TOP must be bev_pool_eco2, bev_pool_eco1 or bev_pool)
endif
ifeq ($(CHECK_TOP),bev_pool_eco2)
  override CHECK_TOP := bev_pool_eco1
  CHECK_TOP_ECO2 := 1
endif
include eco.mk
include eco2.mk
include tests/power_on.mk
include tests/mutant_proofs/partition.mk
include tests/mutant_proofs/top.mk
include tests/grade_1500/checks.mk
include tests/mbist_status/status.mk
include checks.mk
include checks/targets.mk
include checks/timing.mk
include handoff.mk
include reports.mk
include handoff_extra.mk
include release_inputs.mk

# The speed grade's synthesis settings join the levels' own, after flow.mk
# has set them.
ifeq ($(GRADE),1500)
  PARTITION_SYNTH_ENV += SYNTH_FIGURES='$(GRADE_SYNTH_FIGURES)'
  POOL_SYNTH_ENV += SYNTH_FIGURES='$(GRADE_SYNTH_FIGURES)'
endif

SIGNOFF := signoff
LEVELS := bev_partition bev_pool
# The release signs off the partition and the top after ECO 2
RELEASE_LEVELS := bev_partition $(ECO2)
# The 1.5 GHz speed grade
GRADE_LEVELS := bev_partition_1500 bev_pool_1500
CHECK_OUT := build/checks

.PHONY: ci ci-sources ci-layout model-check cases-check bench design-check mutants coverage final-sims early stage-slack route-drc flat-checks \
  floorplan-check signoff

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
design-check: eco-sources eco2-sources
	@$(MAKE) --no-print-directory GRADE=1500 grade-sources
	@for level in $(sort $(LEVELS) $(ECO1) $(RELEASE_LEVELS) $(GRADE_LEVELS)); do \
	  $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench --out $(CHECK_OUT)/$$level.design || exit 1; \
	done

mutants: eco2-sources
	$(SIGNOFF) run signoff/$(ECO2).toml --only mutants --out $(CHECK_OUT)/$(ECO2).mutants

# Proofs that the mutants the bench leaves alive change no port, each also
# run on a change that does and must fail there
.PHONY: mutant-proofs mutant-proofs-fault
mutant-proofs: mutant-proofs-partition mutant-proofs-top
mutant-proofs-fault: mutant-proofs-partition-fault mutant-proofs-top-fault


# Floorplan and scan targets of each placed level
# The check runs a second time on a copy whose first column-buffer macro is
# turned to R0, and must fail there, so a check that passes everything is seen.
FLOORPLAN_CHECK = $(VIEW_RUN) checks/floorplan_check.tcl

floorplan-check: $(call on_build,place-partition place-pool)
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
early: $(call on_build,place-partition place-pool)
	$(SIGNOFF) run signoff/bev_partition$(GRADE_SUFFIX).toml --early $(PARTITION_REPORTS)/3_place.def \
	  --out $(CHECK_OUT)/bev_partition$(GRADE_SUFFIX).early
	$(SIGNOFF) run signoff/bev_pool$(GRADE_SUFFIX).toml --early $(POOL_REPORTS)/3_place.def \
	  --out $(CHECK_OUT)/bev_pool$(GRADE_SUFFIX).early

# Setup and hold against the open items, each level as routed
PARTITION_FINAL_REPORT := $(PARTITION_WORK)/logs/asap7/$(PARTITION)/base/6_report.json
# The top's routed figures come from its own final timing on OpenROAD's
# extraction (flow/bev_pool/final_timing.tcl), not from the flow's report.
POOL_FINAL_REPORT = $(POOL_FINAL_TIMING)

# Routed top before its ECO
# CI routes the speed grade's top only to its filler stage, so its routed
# slack comes from the ECO's own timing script run on that database:
# OpenROAD's extraction, as sign-off extracts, with propagated clocks, in
# func and shift at SS, TT and FF. The report is copied out only once both
# modes are in.
POOL_ROUTED_TIMING := $(POOL_REPORTS)/routed_timing.rpt

$(POOL_ROUTED_TIMING): $(call on_build,$(POOL_RESULTS)/5_3_fillcell.odb)
	@mkdir -p $(POOL_ORFS_REPORTS) $(POOL_REPORTS)
	rm -f $@ $(POOL_ORFS_REPORTS)/5_4_eco_timing_routed.rpt
	$(call pool_eco_timing,5_3_fillcell.odb,routed,func,$(POOL_FUNC_SDC))
	$(call pool_eco_timing,5_3_fillcell.odb,routed,shift,$(POOL_SHIFT_SDC),$(POOL_ECO_BEFORE_SPEF))
	cp $(POOL_ORFS_REPORTS)/5_4_eco_timing_routed.rpt $@
	@cat $@

.PHONY: routed-timing-pool
routed-timing-pool: $(POOL_ROUTED_TIMING)

ifeq ($(GRADE),1500)
stage-slack: $(call on_build,views-partition $(POOL_ROUTED_TIMING))
	@status=0; \
	  bash checks/stage_slack.sh $(PARTITION)$(GRADE_SUFFIX) routed $(PARTITION_FINAL_REPORT) || status=1; \
	  bash checks/stage_slack.sh $(POOL)$(GRADE_SUFFIX) routed $(POOL_ROUTED_TIMING) || status=1; \
	  exit $$status
else
stage-slack: $(call on_build,views-partition final-pool final-eco1 final-eco2)
	bash checks/stage_slack.sh bev_partition routed $(PARTITION_FINAL_REPORT)
	bash checks/stage_slack.sh bev_pool routed $(POOL_FINAL_REPORT)
	bash checks/stage_slack.sh $(ECO1) routed $(ECO1_FINAL_TIMING)
	bash checks/stage_slack.sh $(ECO2) routed $(ECO2_FINAL_TIMING)
endif

# Violations that the detailed router left, against the open items
ifeq ($(GRADE),1500)
route-drc: $(call on_build,views-partition route-pool)
	@status=0; \
	  bash checks/route_drc.sh $(PARTITION)$(GRADE_SUFFIX) $(PARTITION_ORFS_REPORTS)/5_route_drc.rpt || status=1; \
	  bash checks/route_drc.sh $(POOL)$(GRADE_SUFFIX) $(POOL_ORFS_REPORTS)/5_route_drc.rpt || status=1; \
	  exit $$status
else
route-drc: $(call on_build,views-partition final-pool final-eco1 final-eco2)
	bash checks/route_drc.sh bev_partition $(PARTITION_ORFS_REPORTS)/5_route_drc.rpt
	bash checks/route_drc.sh bev_pool $(POOL_ORFS_REPORTS)/5_route_drc.rpt
	bash checks/route_drc.sh $(ECO1) $(ECO1_REPORTS)/5_route_drc.rpt
	bash checks/route_drc.sh $(ECO2) $(ECO2_REPORTS)/5_route_drc.rpt
endif

# Both checks again on copies of the routed partition's and top's reports,
# each made worse in one way, where they must fail
.PHONY: routed-checks-fault
routed-checks-fault: $(call on_build,views-partition $(POOL_ROUTED_TIMING))
	@bash checks/routed_fault.sh $(CHECK_OUT)/routed_fault \
	  $(PARTITION)$(GRADE_SUFFIX) $(PARTITION_FINAL_REPORT) \
	  $(POOL)$(GRADE_SUFFIX) $(POOL_ROUTED_TIMING) $(POOL_ORFS_REPORTS)/5_route_drc.rpt

# Targets that sign-off does not measure, on the routed levels
targets: $(call on_build,views-partition $(CHECK_TOP_BUILT))

# Flat timing and shift edge offsets of the routed engine, against the open items
# of the top that CHECK_TOP names
flat-checks: $(call on_build,views-partition $(CHECK_TOP_BUILT))
	@bash checks/open_item.sh flat-timing-$(CHECK_TOP) $(CHECK_OUT)/flat_timing.log '^FLAT FAIL' $(MAKE) --no-print-directory flat-timing
	@bash checks/open_item.sh edge-offsets-$(CHECK_TOP) $(CHECK_OUT)/edge_offsets.log '^OFFSETS FAIL' $(MAKE) --no-print-directory edge-offsets

# Coverage of lines and branches at both levels, from RTL freeze on
coverage: eco2-sources
	@for level in $(RELEASE_LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only coverage --out $(CHECK_OUT)/$$level.coverage || exit 1; \
	done

# Simulations on the final netlists
final-sims: $(call on_build,views-partition $(CHECK_TOP_BUILT))
	$(MAKE) --no-print-directory scan-sim
	$(MAKE) --no-print-directory bist-gates
	$(MAKE) --no-print-directory reset-xprop-gates

.PHONY: reset-xprop-gates
reset-xprop-gates:
	$(MAKE) --no-print-directory reset-xprop RESET_XPROP_DESIGN=gates

# The source checks run beside the layout, which takes most of the time.
# Release 1.2's layouts are no longer built here: the lists of the files that
# their build reads hold them (release_inputs.mk), and `make signoff` rebuilds
# them in full. The speed grade's flow runs at full size through detailed
# routing at both levels. Its layout steps stay in one make each, one after
# another (-j1), since several of them call make again on the same stage
# stamps. Beside the top's tree and routing run the checks of the placed
# levels and of the routed partition, and the mutant proofs, at low priority.
# The top's routed timing follows its route, and then the slack and router
# checks of both routed levels with their fault runs. The top's ECO and final
# stage are left out, since they would take CI past its half hour.
# A make that runs beside another one that builds takes the build as it
# stands (CHECKS_ON_BUILT=1), so that no two makes check the same stamps at
# once. The routed top's equivalence runs last, alone, and writes its netlist
# from the routed database itself.
ci-sources: model-check cases-check design-check mutants coverage power-on power-on-frozen \
  release-inputs-check release-inputs-fault grade-checks grade-checks-fault mbist-status mbist-status-fault

CI_BESIDE_TOP := floorplan-check early equiv-partition equiv-fault

.PHONY: ci-beside-top ci-mutant-proofs ci-top
ci-layout:
	$(MAKE) --no-print-directory -j1 GRADE=1500 views-partition place-pool
	$(MAKE) --no-print-directory -j3 -k --output-sync=target ci-beside-top ci-top ci-mutant-proofs
	$(MAKE) --no-print-directory -j1 GRADE=1500 EQUIV_POOL_STAGE=5_3_fillcell equiv-pool

ci-beside-top:
	nice -n 10 $(MAKE) --no-print-directory -j1 -k GRADE=1500 CHECKS_ON_BUILT=1 $(CI_BESIDE_TOP)

ci-mutant-proofs:
	nice -n 10 $(MAKE) --no-print-directory -j2 -k --output-sync=target mutant-proofs mutant-proofs-fault

ci-top:
	$(MAKE) --no-print-directory -j1 GRADE=1500 route-pool routed-timing-pool
	$(MAKE) --no-print-directory -j1 -k GRADE=1500 CHECKS_ON_BUILT=1 stage-slack route-drc routed-checks-fault

ci:
	@mkdir -p $(CHECK_OUT)
	@$(MAKE) --no-print-directory ci-sources > $(CHECK_OUT)/ci_sources.log 2>&1 & sources=$$!; \
	  $(MAKE) --no-print-directory -j1 ci-layout; layout=$$?; \
	  wait $$sources; sources_status=$$?; \
	  cat $(CHECK_OUT)/ci_sources.log; \
	  echo "source checks: exit $$sources_status, layout and its checks: exit $$layout"; \
	  test $$sources_status -eq 0 && test $$layout -eq 0

# Whole sign-off of the released levels, the partition first and then the top
# after ECO 2, and the project's own checks on them.
# SIGNOFF_WHOLE_FLAGS=--release applies the release bars to both whole runs.
SIGNOFF_WHOLE_FLAGS ?=
CHECK_RELEASE := CHECK_TOP=$(ECO2) CHECK_POOL_NETLIST=build/$(ECO2)/final/$(POOL).v \
  CHECK_POOL_CHAINS=build/$(ECO2)/scan/$(POOL)_scan_chains.txt
signoff: views-partition final-eco2
	$(SIGNOFF) run signoff/bev_partition.toml $(SIGNOFF_WHOLE_FLAGS) --out build/signoff/bev_partition
	$(SIGNOFF) run signoff/$(ECO2).toml $(SIGNOFF_WHOLE_FLAGS) --out build/signoff/$(ECO2)
	$(SIGNOFF) run signoff/bev_partition_shift.toml --only power,ir --out build/signoff/bev_partition_shift
	$(SIGNOFF) run signoff/$(ECO2)_shift.toml --only power,ir --out build/signoff/$(ECO2)_shift
	$(MAKE) $(CHECK_RELEASE) final-sims
	$(MAKE) $(CHECK_RELEASE) flat-timing
	$(MAKE) $(CHECK_RELEASE) edge-offsets
	$(MAKE) $(CHECK_RELEASE) targets
	$(MAKE) floorplan-check
	$(MAKE) power-on
	$(MAKE) power-on-frozen
	$(MAKE) supply-currents-fault

# Release 1.2's top after ECO 1, as it was signed off, with the project's
# checks on it
# The checks' netlist and chain file are named here, because this make
# exports the default top's and a sub-make would keep them.
CHECK_RELEASE_1.2 := CHECK_TOP=$(ECO1) CHECK_POOL_NETLIST=build/$(ECO1)/final/$(POOL).v \
  CHECK_POOL_CHAINS=build/$(ECO1)/scan/$(POOL)_scan_chains.txt
.PHONY: signoff-release-1.2
signoff-release-1.2: views-partition final-eco1
	$(SIGNOFF) run signoff/$(ECO1).toml $(SIGNOFF_WHOLE_FLAGS) --out build/signoff/$(ECO1)
	$(SIGNOFF) run signoff/$(ECO1)_shift.toml --only power,ir --out build/signoff/$(ECO1)_shift
	$(MAKE) $(CHECK_RELEASE_1.2) final-sims
	$(MAKE) $(CHECK_RELEASE_1.2) flat-timing
	$(MAKE) $(CHECK_RELEASE_1.2) edge-offsets
	$(MAKE) $(CHECK_RELEASE_1.2) targets

# Release 1.0's top, as it was signed off, with the project's checks on it
CHECK_RELEASE_1.0 := CHECK_TOP=$(POOL) CHECK_POOL_NETLIST=build/$(POOL)/final/$(POOL).v \
  CHECK_POOL_CHAINS=build/$(POOL)/scan/$(POOL)_scan_chains.txt
.PHONY: signoff-release-1.0
signoff-release-1.0: views-partition final-pool
	$(SIGNOFF) run signoff/bev_pool.toml $(SIGNOFF_WHOLE_FLAGS) --out build/signoff/bev_pool
	$(SIGNOFF) run signoff/bev_pool_shift.toml --only power,ir --out build/signoff/bev_pool_shift
	$(MAKE) $(CHECK_RELEASE_1.0) final-sims
	$(MAKE) $(CHECK_RELEASE_1.0) flat-timing
	$(MAKE) $(CHECK_RELEASE_1.0) edge-offsets
	$(MAKE) $(CHECK_RELEASE_1.0) targets

# Speed grade's targets
1500-%: FORCE
	$(MAKE) --no-print-directory GRADE=1500 $*

# Synthesis of both levels, with their cell counts
synth: synth-partition synth-pool
.PHONY: synth
