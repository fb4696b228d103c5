# 1.5 GHz speed grade: names of its sources, constraints, flow folders and builds
#
# Included ahead of the flow and the checks when GRADE=1500, so that release
# 1.2's makefiles run unchanged on the speed grade's files. Each name here is
# an override, which the plain assignments of the later makefiles keep.

GRADE_SUFFIX := _1500
GRADE_RTL := rtl_1500
GRADE_SRC := build/grade_1500/src

# Partition
override PARTITION_BUILD := build/bev_partition_1500
override PARTITION_FLOW := flow/bev_partition_1500
override PARTITION_DESIGN := designs/bev_partition_1500.json
override PARTITION_FUNC_SDC := constraints/bev_partition_1500.func.sdc

# Top
# A module that the speed grade changes is read from its own folder, the
# rest from release 1.2's.
grade_source = $(if $(wildcard $(GRADE_RTL)/$(notdir $(1))),$(GRADE_RTL)/$(notdir $(1)),$(1))
override POOL_BUILD := build/bev_pool_1500
override POOL_FLOW := flow/bev_pool_1500
override POOL_RTL := $(foreach file, \
  rtl/bev_pkg.sv rtl/bev_sync.sv rtl/bev_clock_gate.sv rtl/bev_clock_mux.sv rtl/bev_col_dist.sv \
  rtl/bev_rec_merge.sv rtl/bev_apb_bridge.sv rtl/bev_regs.sv rtl/bev_mbist_ctrl.sv rtl/bev_tap.sv \
  rtl/bev_reset_ctrl.sv rtl/bev_pool.sv,$(call grade_source,$(file)))
override POOL_FUNC_SDC := constraints/bev_pool_1500.func.sdc
override POOL_SHIFT_SDC := constraints/bev_pool_1500.shift.sdc

# Checks
# The speed grade's top has ECO 1's fix in its source, so the checks take
# its own build as release 1.0's top would be taken.
override CHECK_TOP := bev_pool
override CHECK_OUT := build/checks_1500
override CHECKS_BUILD := build/checks_1500
override CHECK_TOP_FINAL = $(POOL_BUILD)/final
override CHECK_TOP_SYNTH = $(POOL_BUILD)/synth
override CHECK_RTL_DIR = $(GRADE_SRC)/rtl
override CHECK_PARTITION_NETLIST = $(PARTITION_BUILD)/$(CHECK_NETLISTS)/bev_partition.v
override CHECK_POOL_NETLIST = $(POOL_BUILD)/$(CHECK_NETLISTS)/bev_pool.v
override CHECK_POOL_CHAINS = $(POOL_BUILD)/scan/bev_pool_scan_chains.txt

# Sources of the checks and the testbench
# One folder holds release 1.2's RTL with the speed grade's modules over it,
# for the checks that read a whole folder, and the locked testbench with ECO
# 1's bench patch, which the sign-off settings name.
GRADE_SOURCE_FILES := $(sort $(wildcard rtl/*.sv rtl/macro_models/*.sv $(GRADE_RTL)/*.sv tb/*.sv tb/*.sh))

$(GRADE_SRC)/stamp: FORCE
	$(call content_stamp,$(GRADE_SOURCE_FILES) eco/tb.patch,)

$(GRADE_SRC)/applied.txt: $(GRADE_SRC)/stamp
	rm -rf $(GRADE_SRC)/rtl $(GRADE_SRC)/tb
	mkdir -p $(GRADE_SRC)
	cp -r rtl tb $(GRADE_SRC)/
	cp $(GRADE_RTL)/*.sv $(GRADE_SRC)/rtl/
	patch --batch --quiet -p1 -d $(GRADE_SRC) < eco/tb.patch
	ls $(GRADE_RTL) > $@

.PHONY: grade-sources
grade-sources: $(GRADE_SRC)/applied.txt
