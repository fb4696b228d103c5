# Release 1.3's input lists
# Release 1.3's layouts (release 1.0's levels, ECO 1 and ECO 2) are held by
# the content hashes of every file that their build reads, with the versions
# of the tools that it runs, and CI compares them in place of the build.
# Release 1.2's lists, traced from its own build, stay beside them as its
# record, and 1.3's hold every file that they list.

RELEASE_INPUTS_TARGETS := views-partition final-pool final-eco1 final-eco2
RELEASE_INPUTS_LIST := checks/release-1.3-inputs.txt
RELEASE_TOOLS_LIST := tools/release-1.3-tools.txt
RELEASE_INPUTS_LISTS := $(RELEASE_INPUTS_LIST) $(RELEASE_TOOLS_LIST)
RELEASE_INPUTS_VERSIONS := tools/tool_versions.sh
RELEASE_INPUTS_OUT := build/release_inputs
RELEASE_INPUTS_TRACE := $(RELEASE_INPUTS_OUT)/trace.log

.PHONY: release-inputs release-inputs-trace release-inputs-lists release-inputs-check release-inputs-fault

# Traced build
# This is release 1.3's whole layout build at the flow's own thread counts,
# so it must start from an empty build/ (a folder of its own, or a link to
# one). A stage whose stamp is current would run no tool, and the files that
# it reads would not be seen. -y gives each opened file's real path and each
# process's current folder.
release-inputs-trace:
	@test -z "$(GRADE)" || { echo "release-inputs: release 1.3 is traced without GRADE"; exit 1; }
	@if [ -n "$$(ls -A build/ 2>/dev/null)" ]; then echo "release-inputs: build/ must be empty"; exit 1; fi
	@mkdir -p $(RELEASE_INPUTS_OUT)
	@start=$$(date +%s); \
	  nice -n 5 strace -f --seccomp-bpf -qq -y -e trace=open,openat,openat2,execve -o $(RELEASE_INPUTS_TRACE) \
	    $(MAKE) --no-print-directory -j1 $(RELEASE_INPUTS_TARGETS); status=$$?; \
	  echo "traced build: exit $$status, $$(( $$(date +%s) - start )) s"; test $$status -eq 0

# Lists from the trace
release-inputs-lists:
	python3 checks/build_inputs.py generate --trace $(RELEASE_INPUTS_TRACE) --versions $(RELEASE_INPUTS_VERSIONS) \
	  --list $(RELEASE_INPUTS_LIST) --tools-list $(RELEASE_TOOLS_LIST) --left-out $(RELEASE_INPUTS_OUT)/left_out.txt

release-inputs: release-inputs-trace
	$(MAKE) --no-print-directory release-inputs-lists

# Comparison, for CI
RELEASE_INPUTS_CHECK = python3 checks/build_inputs.py check $(RELEASE_INPUTS_LISTS) --versions $(RELEASE_INPUTS_VERSIONS)

release-inputs-check:
	$(RELEASE_INPUTS_CHECK)

# The check runs again on a copy of the listed repository files, one of them
# with a comment line added, and must fail there on that file.
RELEASE_INPUTS_FAULT := build/checks/release_inputs_fault
RELEASE_INPUTS_FAULT_FILE := flow/bev_partition/config.mk

release-inputs-fault:
	@grep -qE '^[0-9a-f]{64}  $(RELEASE_INPUTS_FAULT_FILE)$$' $(RELEASE_INPUTS_LIST) \
	  || { echo "release inputs fault: $(RELEASE_INPUTS_FAULT_FILE) is not listed"; exit 1; }
	rm -rf $(RELEASE_INPUTS_FAULT)
	mkdir -p $(RELEASE_INPUTS_FAULT)
	grep -hE '^[0-9a-f]{64}  [^/]' $(RELEASE_INPUTS_LISTS) | cut -c67- | xargs cp --parents -t $(RELEASE_INPUTS_FAULT)
	echo '# edited copy' >> $(RELEASE_INPUTS_FAULT)/$(RELEASE_INPUTS_FAULT_FILE)
	@$(RELEASE_INPUTS_CHECK) --root $(RELEASE_INPUTS_FAULT) > $(RELEASE_INPUTS_FAULT).log 2>&1; status=$$?; \
	  cat $(RELEASE_INPUTS_FAULT).log; \
	  if [ $$status -eq 0 ]; then echo "release inputs check passed an edited $(RELEASE_INPUTS_FAULT_FILE)"; exit 1; fi; \
	  grep -qx 'differs: $(RELEASE_INPUTS_FAULT_FILE)' $(RELEASE_INPUTS_FAULT).log \
	    || { echo "release inputs check failed without naming the edited $(RELEASE_INPUTS_FAULT_FILE)"; exit 1; }; \
	  echo "release inputs check fails on an edited $(RELEASE_INPUTS_FAULT_FILE), as it must"
