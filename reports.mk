# Report excerpts for the hand-off
# The excerpts are read from what the last runs left and nothing is rebuilt,
# so a missing input fails its excerpt. The sign-off folder comes from
# `make signoff`, the edge-offset log from `make flat-checks`, the BIST runs
# from `make bist-gates`, and the fault run from
# `make bist-gates BIST_GATES_FAULT=tests/faults/stuck_bit.patch`.

REPORTS_OUT := build/reports
REPORTS_SIGNOFF ?= build/signoff
REPORTS_EDGE_LOG ?= build/checks/edge_offsets.log
REPORTS_BIST ?= build/checks/bist_gates_final
REPORTS_BIST_FAULT ?= build/checks/bist_gates_final_stuck_bit
# The run's name, for the excerpts' source line (optional)
REPORTS_RUN ?=
# The top's sign-off folder: that of the top that CHECK_TOP names, ECO 2's by default
REPORTS_TOP_RUN ?= $(CHECK_TOP)

.PHONY: reports
reports:
	@mkdir -p $(REPORTS_OUT)
	python3 checks/report_excerpts.py $(REPORTS_SIGNOFF) $(REPORTS_OUT) --commit $$(git rev-parse --short HEAD) \
	  --edge-log $(REPORTS_EDGE_LOG) --bist $(REPORTS_BIST) --bist-fault $(REPORTS_BIST_FAULT) \
	  --top-run $(REPORTS_TOP_RUN) $(if $(REPORTS_RUN),--run $(REPORTS_RUN))
