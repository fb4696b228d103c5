# Proofs that the surviving partition mutants 11 and 108 change no port of the partition

MUTANT_PROOFS_PARTITION_BUILD ?= build/mutant_proofs/partition
MUTANT_PROOFS_PARTITION_DIR := tests/mutant_proofs/partition
MUTANT_PROOFS_PARTITION_RUN = bash $(MUTANT_PROOFS_PARTITION_DIR)/prove.sh $(MUTANT_PROOFS_PARTITION_BUILD)

.PHONY: mutant-proofs-partition mutant-proofs-partition-fault

# Each proof runs on its own, so that one failure still lets the other report.
mutant-proofs-partition:
	@passed=0; failed=0; \
	if $(MUTANT_PROOFS_PARTITION_RUN) mutant11 $(MUTANT_PROOFS_PARTITION_DIR)/mutant11.patch prove; then \
	  passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	if $(MUTANT_PROOFS_PARTITION_RUN) mutant108 $(MUTANT_PROOFS_PARTITION_DIR)/mutant108.patch prove; then \
	  passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	echo "mutant proofs (partition): $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Each miter must fail at a port on a change that shows there: a beat counter
# that resets to 1, which sends run word 1 on rec_tdata while reset is held,
# and a depth read request that is high in reset.
mutant-proofs-partition-fault:
	@EXPECT=fail $(MUTANT_PROOFS_PARTITION_RUN) mutant11 $(MUTANT_PROOFS_PARTITION_DIR)/fault11.patch fault
	@EXPECT=fail $(MUTANT_PROOFS_PARTITION_RUN) mutant108 $(MUTANT_PROOFS_PARTITION_DIR)/fault108.patch fault
