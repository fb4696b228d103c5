# Own checks of the 1.5 GHz speed grade: lane and merge proofs, lockstep with release 1.2, core reset stretch

GRADE_CHECKS_BUILD := build/grade_1500/checks
grade_checks_dir := tests/grade_1500

.PHONY: grade-checks grade-checks-fault
grade-checks: grade-lane-proof grade-lockstep grade-reset-stretch
grade-checks-fault: grade-lane-proof-fault grade-lockstep-fault grade-reset-stretch-fault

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
