# Release 1.3's input lists
# Release 1.3's layouts (release 1.0's levels, ECO 1 and ECO 2) are held by
# the content hashes of every file that their build reads, with the versions
# of the tools that it runs, and CI compares them in place of the build.
# The host's network trust set-up, which a machine writes at its start, is
# left out (checks/build_inputs.py says why). Release 1.2's lists, traced from
# its own build, stay beside them as its record, and 1.3's hold every file
# that they list but that set-up.

RELEASE_INPUTS_TARGETS := views-partition final-pool final-eco1 final-eco2
RELEASE_INPUTS_LIST := checks/release-1.3-inputs.txt
RELEASE_TOOLS_LIST := tools/release-1.3-tools.txt
RELEASE_INPUTS_LISTS := $(RELEASE_INPUTS_LIST) $(RELEASE_TOOLS_LIST)
RELEASE_INPUTS_VERSIONS := tools/tool_versions.sh
RELEASE_INPUTS_OUT := build/release_inputs
RELEASE_INPUTS_TRACE := $(RELEASE_INPUTS_OUT)/trace.log

.PHONY: release-inputs release-inputs-trace release-inputs-lists release-inputs-prune release-inputs-check \
  release-inputs-fault release-inputs-host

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

# Entries that the rules leave out since the lists were traced are dropped
# from them, with a header line that says so.
release-inputs-prune:
	python3 checks/build_inputs.py prune $(RELEASE_INPUTS_LISTS)

# Comparison, for CI
RELEASE_INPUTS_CHECK = python3 checks/build_inputs.py check $(RELEASE_INPUTS_LISTS) --versions $(RELEASE_INPUTS_VERSIONS)

release-inputs-check:
	$(RELEASE_INPUTS_CHECK)

# The check runs again on a copy of the listed repository files, one of them
# with a comment line added, and must fail there on that file. It runs once
# more on the lists with an entry of the host's network trust set-up added,
# and must fail on that entry.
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
	cp $(RELEASE_INPUTS_LIST) $(RELEASE_INPUTS_FAULT)/host_trust.txt
	printf '%064d  %s\n' 0 $(RELEASE_INPUTS_HOST_ENTRY) >> $(RELEASE_INPUTS_FAULT)/host_trust.txt
	@python3 checks/build_inputs.py check $(RELEASE_INPUTS_FAULT)/host_trust.txt $(RELEASE_TOOLS_LIST) \
	    --versions $(RELEASE_INPUTS_VERSIONS) > $(RELEASE_INPUTS_FAULT)_host.log 2>&1; status=$$?; \
	  cat $(RELEASE_INPUTS_FAULT)_host.log; \
	  if [ $$status -eq 0 ]; then echo "release inputs check passed a list that holds $(RELEASE_INPUTS_HOST_ENTRY)"; exit 1; fi; \
	  grep -q "^listed, but left out by the lists' rules: $(RELEASE_INPUTS_HOST_ENTRY) " $(RELEASE_INPUTS_FAULT)_host.log \
	    || { echo "release inputs check failed without naming $(RELEASE_INPUTS_HOST_ENTRY)"; exit 1; }; \
	  echo "release inputs check fails on a list that holds the host's network trust set-up, as it must"

# The check in a private mount namespace (root only, so not in CI), where the
# host's network trust set-up is changed as on a machine with another proxy
# or none: the certificate bundle loses its last certificate and the start-up
# hooks read empty. The check must pass there, and fail once a listed kit
# file reads otherwise.
RELEASE_INPUTS_HOST := build/checks/release_inputs_host
RELEASE_INPUTS_HOST_ENTRY := /root/.pyenv/versions/3.11.7/lib/python3.11/site-packages/certifi/cacert.pem
RELEASE_INPUTS_HOST_KIT := $(shell grep -m1 -oE '/opt/orfs/flow/platforms/asap7/lef/[^ ]+\.lef$$' $(RELEASE_INPUTS_LIST))

release-inputs-host:
	@test -n "$(RELEASE_INPUTS_HOST_KIT)" || { echo "release inputs host: no kit LEF is listed"; exit 1; }
	rm -rf $(RELEASE_INPUTS_HOST)
	mkdir -p $(RELEASE_INPUTS_HOST)
	python3 -c "import certifi, sys; text = open(certifi.where()).read(); \
	  sys.stdout.write(text[:text.rindex('-----BEGIN CERTIFICATE-----')])" > $(RELEASE_INPUTS_HOST)/cacert.pem
	cp $(RELEASE_INPUTS_HOST_KIT) $(RELEASE_INPUTS_HOST)/kit.lef
	echo '# edited copy' >> $(RELEASE_INPUTS_HOST)/kit.lef
	@hide='mount --bind $(abspath $(RELEASE_INPUTS_HOST))/cacert.pem $$(python3 -c "import certifi; print(certifi.where())") && \
	  for hook in $$(find / -xdev -name "_sandboxing_egress_ca.pth" -path "*-packages/*" 2>/dev/null); do \
	    mount --bind /dev/null $$hook || exit 1; done'; \
	  unshare -m bash -c "$$hide && $(RELEASE_INPUTS_CHECK)" > $(RELEASE_INPUTS_HOST)/changed_host.log 2>&1; status=$$?; \
	  cat $(RELEASE_INPUTS_HOST)/changed_host.log; \
	  test $$status -eq 0 || { echo "RELEASE INPUTS HOST FAIL: the check failed with the host's trust set-up changed"; exit 1; }; \
	  unshare -m bash -c "$$hide && mount --bind $(abspath $(RELEASE_INPUTS_HOST))/kit.lef $(RELEASE_INPUTS_HOST_KIT) && \
	    $(RELEASE_INPUTS_CHECK)" > $(RELEASE_INPUTS_HOST)/changed_kit.log 2>&1; status=$$?; \
	  cat $(RELEASE_INPUTS_HOST)/changed_kit.log; \
	  if [ $$status -eq 0 ] || ! grep -qx 'differs: $(RELEASE_INPUTS_HOST_KIT)' $(RELEASE_INPUTS_HOST)/changed_kit.log; then \
	    echo "RELEASE INPUTS HOST FAIL: the check did not fail on an edited $(RELEASE_INPUTS_HOST_KIT)"; exit 1; fi; \
	  echo "RELEASE INPUTS HOST PASS: the check passes with the host's trust set-up changed, and fails on an edited kit LEF"
