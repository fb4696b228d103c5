# Own checks of the 1.5 GHz speed grade: lane and merge proofs, lockstep with release 1.2, core reset stretch,
# record port slice proof, module definitions of the design lists

GRADE_CHECKS_BUILD := build/grade_1500/checks
grade_checks_dir := tests/grade_1500

.PHONY: grade-checks grade-checks-fault
grade-checks: grade-lane-proof grade-lockstep grade-reset-stretch grade-slice-proof grade-module-once
grade-checks-fault: grade-lane-proof-fault grade-lockstep-fault grade-reset-stretch-fault grade-slice-proof-fault \
  grade-module-once-fault

# Lane and merge proofs
# SBY with yices. The fault run needs the lane proof to fail on a clear that
# loads 0 and the merge proof on a saturation with the wrong sign.
.PHONY: grade-lane-proof grade-lane-proof-fault
grade-lane-proof:
	@bash $(grade_checks_dir)/lane_proof.sh $(GRADE_CHECKS_BUILD)/lane_proof

grade-lane-proof-fault:
	@bash $(grade_checks_dir)/lane_proof.sh $(GRADE_CHECKS_BUILD)/lane_proof_fault fault \
	  lane_proof $(grade_checks_dir)/clear_zero.patch 'lane_value|lane_resolve|lane_written' \
	  merge_proof $(grade_checks_dir)/saturate_sign.patch merge_equal

# Lockstep of release 1.2's partition and the speed grade's
# Even seeds put a stuck cell in one macro of each copy, so that mbist_fail
# rises. The fault run drops the low half's carry in the speed grade's copy.
GRADE_LOCKSTEP_SEEDS ?= 1 2 3 4 5 6 7 8

.PHONY: grade-lockstep grade-lockstep-fault
grade-lockstep:
	@bash $(grade_checks_dir)/lockstep.sh $(GRADE_CHECKS_BUILD)/lockstep "$(GRADE_LOCKSTEP_SEEDS)"

grade-lockstep-fault:
	@bash $(grade_checks_dir)/lockstep.sh $(GRADE_CHECKS_BUILD)/lockstep_fault "1 2" $(grade_checks_dir)/carry_drop.patch

# Core reset stretch
# GRADE_RESET_CTRL names the reset control under test. The fault run takes
# release 1.2's, which has no stretch.
GRADE_RESET_CTRL ?= rtl_1500/bev_reset_ctrl.sv

.PHONY: grade-reset-stretch grade-reset-stretch-fault
grade-reset-stretch:
	@bash $(grade_checks_dir)/reset_stretch.sh $(GRADE_CHECKS_BUILD)/reset_stretch $(GRADE_RESET_CTRL)

grade-reset-stretch-fault:
	@bash $(grade_checks_dir)/reset_stretch.sh $(GRADE_CHECKS_BUILD)/reset_stretch_fault rtl/bev_reset_ctrl.sv fault

# Record port slice against release 1.2's
# SBY with yices. The fault run swaps the two inputs of port_skid_valid's
# m_rec_tready select.
.PHONY: grade-slice-proof grade-slice-proof-fault
grade-slice-proof:
	@bash $(grade_checks_dir)/slice_proof.sh $(GRADE_CHECKS_BUILD)/slice_proof

grade-slice-proof-fault:
	@bash $(grade_checks_dir)/slice_proof.sh $(GRADE_CHECKS_BUILD)/slice_proof_fault $(grade_checks_dir)/ready_swap.patch

# Module definitions of the speed grade's design lists
# The fault run takes a copy of the top's list that reads bev_rec_merge from
# rtl/.
GRADE_DESIGN_LISTS := designs/bev_partition_1500.json designs/bev_pool_1500.json
grade_module_once_fault_list := $(GRADE_CHECKS_BUILD)/module_once_fault/bev_pool_1500.json

.PHONY: grade-module-once grade-module-once-fault
grade-module-once:
	@command -v python3 > /dev/null || { echo "GRADE MODULE ONCE FAIL: python3 is not installed"; exit 1; }
	@python3 $(grade_checks_dir)/module_once.py $(GRADE_DESIGN_LISTS)

grade-module-once-fault:
	@command -v python3 > /dev/null || { echo "GRADE MODULE ONCE FAULT FAIL: python3 is not installed"; exit 1; }
	@mkdir -p $(dir $(grade_module_once_fault_list))
	@sed 's#"rtl_1500/bev_rec_merge.sv"#"rtl/bev_rec_merge.sv"#' designs/bev_pool_1500.json > $(grade_module_once_fault_list) \
	  || rm -f $(grade_module_once_fault_list)
	@python3 $(grade_checks_dir)/module_once.py --fault $(grade_module_once_fault_list)
