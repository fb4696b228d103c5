# Simulator commands of the project's own simulation checks

ifndef SIM_RUN
include tools/tools.mk
endif

# Threads of one check run, for both the build and the run
CHECK_SIM_THREADS := 3

# $(call sim_command,FILE_LIST,TOP,OPTIONS)
sim_command = $(let SIM_THREADS,$(CHECK_SIM_THREADS),$(SIM_RUN)) \
  --build-threads $(CHECK_SIM_THREADS) -f $(1) --top $(2) $(3)

# Netlists run with the kit's cell models, without their timing
sim_gate_level := -nospecify

# The engine starts from random two-state values and the bench stays in four
# states. $(call sim_random_start,SEED)
sim_random_start = --seed $(1) --two-state=random:$(1) --two-state-module bev_pool
