# Tool invocations for the flow, with thread counts pinned

SYNTH_THREADS := 8
PNR_THREADS := 8
SIM_THREADS := 4
EQUIV_THREADS := 8

# Synthesis
# The script reads its inputs from SYNTH_* variables in the environment.
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTH) $(SYNTH_SCRIPT)

# Place and route
# The flow's stages run the router in place of OpenROAD, and own scripts run
# in it directly with the same command line.
PNR_EXE := $(shell command -v laypnr)
PNR_RUN = $(PNR_EXE) -threads $(PNR_THREADS) -no_init -no_splash -exit
ORFS_TOOL_ARGS = OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(PNR_THREADS)
# The router's own commands that the flow's scripts use, as procedures
export PNR_HOOKS := $(abspath tools/pnr_hooks.tcl)

# Pictures come from OpenROAD itself, which draws and reads the router's DEF.
VIEW_RUN = QT_QPA_PLATFORM=offscreen openroad -threads 1 -no_init -no_splash -exit

# Simulation
SIM_RUN = poppy sim --threads $(SIM_THREADS)

# Equivalence
# The checker refuses --threads beside a job file, so the script puts the
# thread count and budgets into the job, and reads the rest from EQUIV_*.
EQUIV_BUDGET_S := 1800
EQUIV_MEMORY_GB := 9
EQUIV_RUN = EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) \
  EQUIV_MEMORY_GB=$(EQUIV_MEMORY_GB) bash tools/equiv.sh
