# Equivalence proof of top mutant 5 (bev_rec_merge fifo_has_beat[5] stuck at 1)

MUTANT_PROOFS_TOP_BUILD ?= build/mutant_proofs/top
mutant_proofs_top_dir := tests/mutant_proofs/top
mutant_proofs_top_run := $(abspath $(mutant_proofs_top_dir))/run_sby.sh
mutant_proofs_top_files := record_sender.sv rec_merge_lock.sv rec_merge_lock.sby rec_merge_miter.sv \
  rec_merge_miter.sby resampler_records.sv resampler_records.sby

# Sources
# The mutant is the design's bev_rec_merge.sv with the patch applied and the
# module renamed, so that both copies elaborate side by side.
.PHONY: mutant-proofs-top-sources
mutant-proofs-top-sources:
	rm -rf $(MUTANT_PROOFS_TOP_BUILD)/design $(MUTANT_PROOFS_TOP_BUILD)/mutant
	mkdir -p $(MUTANT_PROOFS_TOP_BUILD)/design $(MUTANT_PROOFS_TOP_BUILD)/mutant/rtl
	cp rtl/bev_pkg.sv rtl/bev_clock_gate.sv rtl/bev_rec_merge.sv rtl/bev_resampler.sv tb/kit_cells.sv \
	  $(MUTANT_PROOFS_TOP_BUILD)/design/
	cp rtl/bev_rec_merge.sv $(MUTANT_PROOFS_TOP_BUILD)/mutant/rtl/
	patch -s -d $(MUTANT_PROOFS_TOP_BUILD)/mutant -p1 < $(mutant_proofs_top_dir)/fifo_has_beat5_stuck1.patch
	sed 's/^module bev_rec_merge$$/module bev_rec_merge_mutant/' $(MUTANT_PROOFS_TOP_BUILD)/mutant/rtl/bev_rec_merge.sv \
	  > $(MUTANT_PROOFS_TOP_BUILD)/mutant/bev_rec_merge_mutant.sv
	grep -q '^module bev_rec_merge_mutant$$' $(MUTANT_PROOFS_TOP_BUILD)/mutant/bev_rec_merge_mutant.sv
	! cmp -s $(MUTANT_PROOFS_TOP_BUILD)/design/bev_rec_merge.sv $(MUTANT_PROOFS_TOP_BUILD)/mutant/rtl/bev_rec_merge.sv
	cp $(addprefix $(mutant_proofs_top_dir)/,$(mutant_proofs_top_files)) $(MUTANT_PROOFS_TOP_BUILD)/

# $(call mutant_proofs_top_check,NAME,SBY_FILE,TASK,EXPECT)
mutant_proofs_top_check = $(mutant_proofs_top_run) $(1) $(2) $(3) '$(4)' $(MUTANT_PROOFS_TOP_BUILD) || failed=$$((failed + 1)); \
  total=$$((total + 1));

mutant_proofs_top_summary = echo "mutant proofs top: $$((total - failed)) passed, $$failed failed"; [ $$failed = 0 ]

# Proofs
.PHONY: mutant-proofs-top
mutant-proofs-top: mutant-proofs-top-sources
	@failed=0; total=0; \
	$(call mutant_proofs_top_check,lock,rec_merge_lock.sby,prove,pass) \
	$(call mutant_proofs_top_check,merge_equivalence,rec_merge_miter.sby,prove,pass) \
	$(call mutant_proofs_top_check,resampler_records,resampler_records.sby,prove,pass) \
	$(mutant_proofs_top_summary)

# Fault runs
# Each must fail at the named assertion: the lock with senders of 9-beat
# records, the equivalence without the lock, and the resampler against a
# 9-beat record rule.
.PHONY: mutant-proofs-top-fault
mutant-proofs-top-fault: mutant-proofs-top-sources
	@failed=0; total=0; \
	$(call mutant_proofs_top_check,lock_long_records,rec_merge_lock.sby,long,rec_merge_lock\.lock_(record|beat)) \
	$(call mutant_proofs_top_check,merge_equivalence_unlocked,rec_merge_miter.sby,unlocked,rec_merge_miter\.(ports_equal|registers_equal)) \
	$(call mutant_proofs_top_check,resampler_long_records,resampler_records.sby,fault,resampler_records\.record_length) \
	$(mutant_proofs_top_summary)
