# Scan chain files and supply currents for the hand-off
# Included last, since it takes the names of the other makefiles. Where
# CHECK_TOP names the top that the checks take, its files are those of that
# top.

# Hand-off folders
# handoff.mk empties a level's folder before it writes its views there, so
# these files go in after its manifest. A folder outside build/handoff
# (HANDOFF_EXTRA_PARTITION, HANDOFF_EXTRA_POOL) takes them without the views.
HANDOFF_EXTRA_PARTITION ?= $(PARTITION_HANDOFF)
HANDOFF_EXTRA_POOL ?= $(POOL_HANDOFF)
handoff_extra_after = $(if $(filter $(HANDOFF)/%,$(1)),$(1)/manifest.txt)

# Scan chain files
# Each level's chains are traced in its final database from scan_out back to
# scan_in. The top's file gives each partition's chain as one record that
# refers to the partition's file, so the partition's file comes first. The
# scan shift simulation reads the same files (checks.mk).
SCAN_CHAIN_SCRIPT := $(PARTITION_FLOW)/scan_chain_file.tcl
SCAN_CHAIN_PARTITION_DATABASE ?= $(PARTITION_RESULTS)/6_final.odb
SCAN_CHAIN_POOL_DATABASE ?= build/$(or $(CHECK_TOP),$(POOL))/orfs/results/asap7/$(POOL)/base/6_final.odb
scan_chain_run = $(let PNR_THREADS,1,$(PNR_RUN)) $(SCAN_CHAIN_SCRIPT) > $(basename $@).log 2>&1 \
  || { tail -5 $(basename $@).log; echo "SCAN CHAIN FILE FAIL: $@"; exit 1; }

$(CHECK_PARTITION_CHAINS): $(SCAN_CHAIN_PARTITION_DATABASE) $(SCAN_CHAIN_SCRIPT)
	@mkdir -p $(dir $@)
	CHAIN_DATABASE=$< CHAIN_COUNT=8 CHAIN_FILE=$@ $(scan_chain_run)
	@grep '^Scan chain file' $(basename $@).log

$(CHECK_POOL_CHAINS): $(SCAN_CHAIN_POOL_DATABASE) $(CHECK_PARTITION_CHAINS) $(SCAN_CHAIN_SCRIPT)
	@mkdir -p $(dir $@)
	CHAIN_DATABASE=$< CHAIN_COUNT=16 CHAIN_BLOCK_FILE=$(CHECK_PARTITION_CHAINS) CHAIN_FILE=$@ $(scan_chain_run)
	@grep '^Scan chain file' $(basename $@).log

.PHONY: scan-chain-files
scan-chain-files: $(CHECK_PARTITION_CHAINS) $(CHECK_POOL_CHAINS)
scan-shift-partition: $(CHECK_PARTITION_CHAINS)
scan-shift-pool: $(CHECK_PARTITION_CHAINS) $(CHECK_POOL_CHAINS)

# Supply currents
# The current of each bump (top) or supply pin shape (partition) on each net,
# from the IR results of the sign-off runs that make signoff leaves in
# SIGNOFF_RUNS, each folder named after its configuration. The bumps are
# placed from the die size of the level's func run, which must have read the
# same layout as its shift run. The sums must match each run's power at the
# supply within 1%.
SIGNOFF_RUNS ?= build/signoff
SUPPLY_POOL_FUNC_RUN ?= $(or $(CHECK_TOP),$(POOL))
SUPPLY_POOL_SHIFT_RUN ?= $(SUPPLY_POOL_FUNC_RUN)_shift
SUPPLY_PARTITION_FUNC_RUN ?= $(PARTITION)
SUPPLY_PARTITION_SHIFT_RUN ?= $(PARTITION)_shift
SUPPLY_CURRENT_SCRIPT := checks/bump_currents.py
SUPPLY_CURRENTS = python3 $(SUPPLY_CURRENT_SCRIPT) --supply-v 0.7
supply_inputs = $(foreach file,report.json ir/VDD.current.csv ir/VSS.current.csv,$(SIGNOFF_RUNS)/$(1)/$(file))

# The top's feed points are those of its run's configuration, and its bumps
# those of the floorplan's script.
SUPPLY_POOL_INPUTS := $(SUPPLY_CURRENT_SCRIPT) $(POOL_FLOW)/bumps.tcl $(call handoff_extra_after,$(HANDOFF_EXTRA_POOL))
SUPPLY_POOL_OPTIONS = --level $(POOL) --layout-run $(SIGNOFF_RUNS)/$(SUPPLY_POOL_FUNC_RUN) \
  --bumps-script $(POOL_FLOW)/bumps.tcl

$(HANDOFF_EXTRA_POOL)/$(POOL)_bump_currents_func.txt: $(call supply_inputs,$(SUPPLY_POOL_FUNC_RUN)) \
  signoff/$(SUPPLY_POOL_FUNC_RUN).toml $(SUPPLY_POOL_INPUTS)
	@mkdir -p $(dir $@)
	$(SUPPLY_CURRENTS) $(SUPPLY_POOL_OPTIONS) --mode func --run $(SIGNOFF_RUNS)/$(SUPPLY_POOL_FUNC_RUN) \
	  --config signoff/$(SUPPLY_POOL_FUNC_RUN).toml --out $@

$(HANDOFF_EXTRA_POOL)/$(POOL)_bump_currents_shift.txt: $(call supply_inputs,$(SUPPLY_POOL_SHIFT_RUN)) \
  $(call supply_inputs,$(SUPPLY_POOL_FUNC_RUN)) signoff/$(SUPPLY_POOL_SHIFT_RUN).toml $(SUPPLY_POOL_INPUTS)
	@mkdir -p $(dir $@)
	$(SUPPLY_CURRENTS) $(SUPPLY_POOL_OPTIONS) --mode shift --run $(SIGNOFF_RUNS)/$(SUPPLY_POOL_SHIFT_RUN) \
	  --config signoff/$(SUPPLY_POOL_SHIFT_RUN).toml --out $@

# A partition has no bumps. Its IR runs feed it at its supply pins, whose
# shapes the LEF view gives, so its table is what the top delivers to each.
SUPPLY_PARTITION_LEF := $(PARTITION_VIEWS)/$(PARTITION).lef
SUPPLY_PARTITION_INPUTS := $(SUPPLY_CURRENT_SCRIPT) $(SUPPLY_PARTITION_LEF) \
  $(call handoff_extra_after,$(HANDOFF_EXTRA_PARTITION))
SUPPLY_PARTITION_OPTIONS = --level $(PARTITION) --layout-run $(SIGNOFF_RUNS)/$(SUPPLY_PARTITION_FUNC_RUN) \
  --lef $(SUPPLY_PARTITION_LEF)

$(HANDOFF_EXTRA_PARTITION)/$(PARTITION)_pin_currents_func.txt: \
  $(call supply_inputs,$(SUPPLY_PARTITION_FUNC_RUN)) $(SUPPLY_PARTITION_INPUTS)
	@mkdir -p $(dir $@)
	$(SUPPLY_CURRENTS) $(SUPPLY_PARTITION_OPTIONS) --mode func --run $(SIGNOFF_RUNS)/$(SUPPLY_PARTITION_FUNC_RUN) --out $@

$(HANDOFF_EXTRA_PARTITION)/$(PARTITION)_pin_currents_shift.txt: $(call supply_inputs,$(SUPPLY_PARTITION_SHIFT_RUN)) \
  $(call supply_inputs,$(SUPPLY_PARTITION_FUNC_RUN)) $(SUPPLY_PARTITION_INPUTS)
	@mkdir -p $(dir $@)
	$(SUPPLY_CURRENTS) $(SUPPLY_PARTITION_OPTIONS) --mode shift --run $(SIGNOFF_RUNS)/$(SUPPLY_PARTITION_SHIFT_RUN) --out $@

SUPPLY_POOL_TABLES := $(foreach mode,func shift,$(HANDOFF_EXTRA_POOL)/$(POOL)_bump_currents_$(mode).txt)
SUPPLY_PARTITION_TABLES := $(foreach mode,func shift,$(HANDOFF_EXTRA_PARTITION)/$(PARTITION)_pin_currents_$(mode).txt)

.PHONY: supply-currents
supply-currents: $(SUPPLY_POOL_TABLES) $(SUPPLY_PARTITION_TABLES)

# Hand-off copies of the chain files
$(HANDOFF_EXTRA_PARTITION)/$(PARTITION)_scan_chains.txt: $(CHECK_PARTITION_CHAINS) $(call handoff_extra_after,$(HANDOFF_EXTRA_PARTITION))
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF_EXTRA_POOL)/$(POOL)_scan_chains.txt: $(CHECK_POOL_CHAINS) $(call handoff_extra_after,$(HANDOFF_EXTRA_POOL))
	@mkdir -p $(dir $@)
	cp $< $@

.PHONY: handoff-extra handoff-extra-partition handoff-extra-pool
handoff-extra-partition: $(HANDOFF_EXTRA_PARTITION)/$(PARTITION)_scan_chains.txt $(SUPPLY_PARTITION_TABLES)
handoff-extra-pool: $(HANDOFF_EXTRA_POOL)/$(POOL)_scan_chains.txt $(SUPPLY_POOL_TABLES)
handoff-extra: handoff-extra-partition handoff-extra-pool
handoff: handoff-extra

# Seen to fail
# The top's func currents held against the power of its shift run must fail
# the 1% match, and the shift run's report with another digest for its
# layout must fail as a run of another layout.
SUPPLY_FAULT_WORK ?= $(CHECKS_BUILD)/supply_currents_fault

.PHONY: supply-currents-fault
supply-currents-fault:
	rm -rf $(SUPPLY_FAULT_WORK)
	mkdir -p $(SUPPLY_FAULT_WORK)/run
	ln -s $(abspath $(SIGNOFF_RUNS)/$(SUPPLY_POOL_FUNC_RUN)/ir) $(SUPPLY_FAULT_WORK)/run/ir
	cp $(SIGNOFF_RUNS)/$(SUPPLY_POOL_SHIFT_RUN)/report.json $(SUPPLY_FAULT_WORK)/run/
	@if $(SUPPLY_CURRENTS) $(SUPPLY_POOL_OPTIONS) --mode func --run $(SUPPLY_FAULT_WORK)/run \
	  --config signoff/$(SUPPLY_POOL_FUNC_RUN).toml --out $(SUPPLY_FAULT_WORK)/table.txt \
	  > $(SUPPLY_FAULT_WORK)/currents.log 2>&1; then \
	  cat $(SUPPLY_FAULT_WORK)/currents.log; echo "supply currents passed another run's power"; exit 1; \
	else grep -E '^(FAIL|CURRENTS)' $(SUPPLY_FAULT_WORK)/currents.log; \
	  echo "supply currents fail on another run's power, as they must"; fi
	mkdir -p $(SUPPLY_FAULT_WORK)/other
	ln -s $(abspath $(SIGNOFF_RUNS)/$(SUPPLY_POOL_SHIFT_RUN)/ir) $(SUPPLY_FAULT_WORK)/other/ir
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	  report["inputs"] = {name: ("0" * 64 if name.endswith(".def") else digest) for name, digest in report["inputs"].items()}; \
	  json.dump(report, open(sys.argv[2], "w"))' \
	  $(SIGNOFF_RUNS)/$(SUPPLY_POOL_SHIFT_RUN)/report.json $(SUPPLY_FAULT_WORK)/other/report.json
	@if $(SUPPLY_CURRENTS) $(SUPPLY_POOL_OPTIONS) --mode shift --run $(SUPPLY_FAULT_WORK)/other \
	  --config signoff/$(SUPPLY_POOL_SHIFT_RUN).toml --out $(SUPPLY_FAULT_WORK)/other_table.txt \
	  > $(SUPPLY_FAULT_WORK)/other.log 2>&1; then \
	  cat $(SUPPLY_FAULT_WORK)/other.log; echo "supply currents passed a run of another layout"; exit 1; \
	else grep -E '^(FAIL|CURRENTS)' $(SUPPLY_FAULT_WORK)/other.log; \
	  echo "supply currents fail on a run of another layout, as they must"; fi
