# Simulator commands of the project's own simulation checks

ifndef SIM_RUN
include tools/tools.mk
endif

# Threads of one check
# A run of the simulator keeps to about one thread whatever it is given, so
# the runs of a check go side by side with one thread each, up to the
# check's share.
CHECK_SIM_THREADS := 3
CHECK_SIM_RUN_THREADS := 1
CHECK_SIM_JOBS := $(shell echo $$(( $(CHECK_SIM_THREADS) / $(CHECK_SIM_RUN_THREADS) )))

# A run of both netlists from a random two-state start takes up to 4.3 GB, so
# gate-level runs go one at a time to keep a check under 8 GB.
CHECK_SIM_GATE_JOBS := 1

# $(call sim_command,FILE_LIST,TOP,OPTIONS)
sim_command = $(let SIM_THREADS,$(CHECK_SIM_RUN_THREADS),$(SIM_RUN)) \
  --build-threads $(CHECK_SIM_RUN_THREADS) -f $(1) --top $(2) $(3)

# Netlists run with the kit's cell models, without their timing
sim_gate_level := -nospecify

# The engine starts from random two-state values and the bench stays in four
# states. $(call sim_random_start,SEED)
sim_random_start = --seed $(1) --two-state=random:$(1) --two-state-module bev_pool

# The engine starts from all ones in two states, as a netlist run can
sim_ones_start = --seed 1 --two-state=1 --two-state-module bev_pool
