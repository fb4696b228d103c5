# Vt mix, utilization, channel and layer targets of each routed level

TARGETS_OUT := build/targets
TARGETS_RUN = $(VIEW_RUN) checks/targets.tcl
TARGETS_PARTITION_DEF ?= $(PARTITION_FINAL)/$(PARTITION).def
TARGETS_POOL_DEF ?= $(CHECK_TOP_FINAL)/$(POOL).def

# $(call targets_check,LEVEL,DEF,LEFS,LOG)
targets_check = CHECK_LEVEL=$(1) CHECK_DEF=$(2) CHECK_LEFS='$(3)' $(TARGETS_RUN) > $(4) 2>&1

# The check reads the final DEFs as they stand, so the levels are routed
# first. It runs first on a copy of the partition whose first routed signal
# wire is moved to M7, and must fail there on the signal layers.
.PHONY: targets
targets:
	@mkdir -p $(TARGETS_OUT)
	@awk '/^NETS /{nets = 1} /^END NETS/{nets = 0} \
	  nets && !moved && sub(/ ROUTED M[1-6] /, " ROUTED M7 ") {moved = 1} {print} \
	  END {exit !moved}' $(TARGETS_PARTITION_DEF) > $(TARGETS_OUT)/wire_on_m7.def
	@if $(call targets_check,bev_partition,$(TARGETS_OUT)/wire_on_m7.def,$(PARTITION_LEFS),$(TARGETS_OUT)/wire_on_m7.log); then \
	  echo "targets check passed a partition wire on M7"; exit 1; \
	elif grep -E '^FAIL +signal-layers +highest M7' $(TARGETS_OUT)/wire_on_m7.log; then \
	  echo "targets check fails on a partition wire on M7, as it must"; \
	else echo "targets check failed on a partition wire on M7, but not on its layers"; exit 1; fi
	@rm $(TARGETS_OUT)/wire_on_m7.def
	@status=0; \
	$(call targets_check,bev_partition,$(TARGETS_PARTITION_DEF),$(PARTITION_LEFS),$(TARGETS_OUT)/bev_partition.log) || status=1; \
	grep -E '^(PASS|FAIL|NOTE|TARGETS)' $(TARGETS_OUT)/bev_partition.log; \
	$(call targets_check,bev_pool,$(TARGETS_POOL_DEF),$(POOL_LEFS),$(TARGETS_OUT)/bev_pool.log) || status=1; \
	grep -E '^(PASS|FAIL|NOTE|TARGETS)' $(TARGETS_OUT)/bev_pool.log; \
	test $$status -eq 0
