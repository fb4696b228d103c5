# Hand-off views of both levels for chip integration

HANDOFF := build/handoff
HANDOFF_THREADS := 4

# Timing views are written and read back one corner a session. The check
# reads the corners in HANDOFF_CHECK_ORDER, and each must have a shorter
# clock-to-output and minimum period of clk than those before it.
HANDOFF_CORNERS := SS:slow TT:typical FF:fast
HANDOFF_NAMES := $(foreach view,$(HANDOFF_CORNERS),$(word 1,$(subst :, ,$(view))))
HANDOFF_CHECK_ORDER := SS TT FF
HANDOFF_CHECK := $(PARTITION_FLOW)/handoff_check.tcl
HANDOFF_TECH_LEF := $(filter %/asap7_tech_1x_201209.lef,$(SYNTH_LEFS))

# Read-back check
# The views are read in OpenROAD, as chip integration reads them, and not
# in the tool that wrote them. Arguments: level, views, work folder, output.
define handoff_check
	rm -f $(3)/corner_figures.txt
	@$(foreach corner,$(HANDOFF_CHECK_ORDER), \
	  HANDOFF_LEVEL=$(1) HANDOFF_VIEWS=$(2) HANDOFF_CHECK_CORNER=$(corner) HANDOFF_CHECK_OUTPUT=$(4) \
	  HANDOFF_CHECK_RESULTS=$(abspath $(3))/corner_figures.txt HANDOFF_TECH_LEF=$(HANDOFF_TECH_LEF) \
	  $(VIEW_RUN) $(HANDOFF_CHECK) > $(3)/check_$(corner).log 2>&1; \
	  status=$$?; grep -E '^HANDOFF (PASS|FAIL)' $(3)/check_$(corner).log; \
	  test $$status -eq 0 || exit 1;)
endef

# Stand-alone SDCs and clock latency
# The committed SDCs take each port budget's reference from a procedure of
# the sign-off command (at_mean_arrival), which no other site has. Each mode
# and corner gets an SDC of its own in which that reference is written out
# as the number that it resolves to on the final database with the corner's
# parasitics, in an OpenROAD session that also measures the clock latency.
# A fresh session reads each SDC back, and every budgeted port's setup and
# hold slack must be within HANDOFF_SLACK_LIMIT ps of the committed SDC's.
# A copy of the func SS SDC with one reference moved by HANDOFF_SKEW_PS
# must fail that check.
HANDOFF_MODES := func shift
HANDOFF_SDC_WRITE := $(PARTITION_FLOW)/handoff_sdc.tcl
HANDOFF_SDC_CHECK := $(PARTITION_FLOW)/handoff_sdc_check.tcl
HANDOFF_SDC_SCRIPTS := $(PARTITION_FLOW)/handoff_session.tcl $(HANDOFF_SDC_WRITE) $(HANDOFF_SDC_CHECK)
HANDOFF_SLACK_LIMIT := 1
HANDOFF_SKEW_PS := 5
HANDOFF_UNANNOTATED_LIMIT := $(FLAT_UNANNOTATED_LIMIT)
# ASAP7's clock gates pass no rising edge in the timer while scan_en is held
# at 1, as it is in shift (handoff_sdc.tcl says why), so the latency is
# measured with scan_en left free.
HANDOFF_LATENCY_FREE := scan_en
HANDOFF_SDC_SETTINGS = $(HANDOFF_MODES) $(HANDOFF_SLACK_LIMIT) $(HANDOFF_SKEW_PS) $(HANDOFF_UNANNOTATED_LIMIT) \
  $(HANDOFF_LATENCY_FREE) $(HANDOFF_THREADS) $(VIEW_RUN)

# One session: level, mode, corner, script, SDC, log, further settings.
# Each level names its inputs in HANDOFF_*_<level>, where CORNER stands
# for the corner's name.
handoff_session = HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) \
  HANDOFF_LIBS='$(strip $(call handoff_libs_$(1),$(3)))' HANDOFF_LEFS='$(strip $(HANDOFF_LEFS_$(1)))' \
  HANDOFF_DEF=$(HANDOFF_DEF_$(1)) HANDOFF_SPEF=$(subst CORNER,$(3),$(HANDOFF_SPEF_$(1))) \
  HANDOFF_UNANNOTATED_LIMIT=$(HANDOFF_UNANNOTATED_LIMIT) HANDOFF_SDC=$(5) $(7) \
  $(VIEW_RUN) $(4) > $(6) 2>&1

# Sessions side by side, HANDOFF_THREADS at a time
handoff_parallel = printf '%s\n' $(1) | xargs -d '\n' -P $(HANDOFF_THREADS) -n 1 sh -c 'eval "$$1"' sh

# Writing one mode and corner: level, mode, corner, hand-off folder, work folder
handoff_sdc_write = "$(call handoff_session,$(1),$(2),$(3),$(HANDOFF_SDC_WRITE),$(HANDOFF_SDC_$(2)_$(1)),$(5)/write_$(2)_$(3).log,\
  HANDOFF_OUTPUT_SDC=$(4)/$(1)_$(2)_$(3).sdc HANDOFF_SLACKS=$(5)/slacks_$(2)_$(3).txt \
  HANDOFF_LATENCY=$(5)/latency_$(2)_$(3).txt HANDOFF_INLINED_SDC=$(5)/inlined_$(2)_$(3).sdc \
  HANDOFF_BLOCK=$(HANDOFF_BLOCK_$(1)) HANDOFF_LATENCY_FREE='$(HANDOFF_LATENCY_FREE)')"

# Reading back: level, mode, corner, SDC, work folder, log name
handoff_sdc_read = "$(call handoff_session,$(1),$(2),$(3),$(HANDOFF_SDC_CHECK),$(4),$(5)/$(6).log,\
  HANDOFF_SLACKS=$(5)/slacks_$(2)_$(3).txt HANDOFF_SLACK_LIMIT=$(HANDOFF_SLACK_LIMIT))"

# Modes and corners as mode_corner
handoff_cases := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_NAMES),$(mode)_$(corner)))
handoff_mode = $(word 1,$(subst _, ,$(1)))
handoff_corner = $(word 2,$(subst _, ,$(1)))

# Every mode and corner written and read back, and the skewed copy read
# beside them: level, hand-off folder, work folder. Every session runs, and
# the recipe fails after them if one failed.
define handoff_sdcs
	@$(call handoff_parallel,$(foreach case,$(handoff_cases),\
	  $(call handoff_sdc_write,$(1),$(call handoff_mode,$(case)),$(call handoff_corner,$(case)),$(2),$(3)))); \
	  status=$$?; grep -h '^HANDOFF' $(foreach case,$(handoff_cases),$(3)/write_$(case).log); test $$status -eq 0
	awk '!moved && $$1 == "set_input_delay" && $$4 == "-max" { $$5 = sprintf("%.3f", $$5 + $(HANDOFF_SKEW_PS)); moved = 1 } \
	  { print }' $(2)/$(1)_func_SS.sdc > $(3)/skewed_func_SS.sdc
	@if cmp -s $(2)/$(1)_func_SS.sdc $(3)/skewed_func_SS.sdc; then echo "no reference to move in $(1)_func_SS.sdc"; exit 1; fi
	@$(call handoff_parallel,$(foreach case,$(handoff_cases),\
	  $(call handoff_sdc_read,$(1),$(call handoff_mode,$(case)),$(call handoff_corner,$(case)),$(2)/$(1)_$(case).sdc,$(3),read_$(case))) \
	  $(call handoff_sdc_read,$(1),func,SS,$(3)/skewed_func_SS.sdc,$(3),read_skewed)); \
	  status=0; \
	  for log in $(foreach case,$(handoff_cases),$(3)/read_$(case).log); do \
	    grep -h '^HANDOFF' $$log || echo "no verdict in $$log"; grep -q '^HANDOFF PASS' $$log || status=1; \
	  done; \
	  if grep -q '^HANDOFF PASS' $(3)/read_skewed.log; then \
	    echo "the read-back passed $(1)_func_SS.sdc with a reference moved by $(HANDOFF_SKEW_PS) ps"; status=1; \
	  elif grep '^HANDOFF FAIL .*differences over' $(3)/read_skewed.log; then \
	    echo "the read-back fails on a reference moved by $(HANDOFF_SKEW_PS) ps, as it must"; \
	  else \
	    echo "the read-back of the skewed copy ended without comparing slacks"; tail -3 $(3)/read_skewed.log; status=1; \
	  fi; \
	  test $$status -eq 0
endef

# Clock latency table: level, hand-off folder, work folder
define handoff_latency
	@{ echo "# $(1) clock latency, written by make handoff from $(notdir $(HANDOFF_DEF_$(1))) with its SPEF at each corner"; \
	  echo "# Arrival of each clock's active edge less its ideal time (ps), with the committed constraints of"; \
	  echo "# the mode (5% OCV), at the registers and, at the top, at each partition's clk pin. mean is over"; \
	  echo "# the midpoints of early and late arrival, as the port budgets count it, min is the earliest early"; \
	  echo "# arrival and max the latest late one. Macros are left out, and at the top so are the partitions'"; \
	  echo "# registers, which the partition's own table gives from its clk pin. $(HANDOFF_LATENCY_FREE) is left free,"; \
	  echo "# so that the clock gates pass both edges in shift, as their test enable opens them."; \
	  printf '%-6s %-3s %-10s %-12s %6s %8s %8s %8s\n' mode cor clock sinks count mean min max; \
	  LC_ALL=C sort -s -b -k1,1 -k3,3 -k4,4 $(foreach case,$(handoff_cases),$(3)/latency_$(case).txt); \
	} > $(2)/$(1)_clock_latency.txt
	@cat $(2)/$(1)_clock_latency.txt
endef

# Manifest line: view, file, corner or mode, source
comma := ,
handoff_row = printf '%-8s %-32s %-9s %s\n' '$(1)' '$(2)' '$(3)' '$(4)' >> $@.new;
handoff_sdc_source = stand-alone$(comma) written from $(HANDOFF_SDC_$(call handoff_mode,$(2))_$(1))
handoff_sdc_rows = $(foreach case,$(handoff_cases),$(call handoff_row,SDC,$(1)_$(case).sdc,$(subst _, ,$(case)),$(call handoff_sdc_source,$(1),$(case))))

# Partition
# The views that the top's flow reads are the hand-off's LEF, Liberty and
# SPEF, written from the same final database and SDC, so they are copied.
PARTITION_HANDOFF := $(HANDOFF)/$(PARTITION)
PARTITION_HANDOFF_WORK := $(PARTITION_BUILD)/handoff
PARTITION_HANDOFF_OUTPUT := rec_tlast
handoff_libs_$(PARTITION) = $(call flat_libs,$(1))
HANDOFF_LEFS_$(PARTITION) = $(PARTITION_LEFS)
HANDOFF_DEF_$(PARTITION) = $(PARTITION_FINAL)/$(PARTITION).def
HANDOFF_SPEF_$(PARTITION) = $(PARTITION_VIEWS)/$(PARTITION)_CORNER.spef
HANDOFF_SDC_func_$(PARTITION) = $(PARTITION_FUNC_SDC)
HANDOFF_SDC_shift_$(PARTITION) = $(PARTITION_SHIFT_SDC)
HANDOFF_BLOCK_$(PARTITION) =

$(PARTITION_STAMPS)/handoff: FORCE | $(PARTITION_VIEWS)/$(PARTITION).lef
	$(call content_stamp,$(PARTITION_STAMPS)/final $(PARTITION_STAMPS)/views $(PARTITION_FUNC_SDC) \
	  $(PARTITION_SHIFT_SDC) $(HANDOFF_CHECK) $(HANDOFF_SDC_SCRIPTS) handoff.mk,$(HANDOFF_NAMES) \
	  $(HANDOFF_CHECK_ORDER) $(PARTITION_HANDOFF_OUTPUT) $(HANDOFF_SDC_SETTINGS))

$(PARTITION_HANDOFF)/manifest.txt: $(PARTITION_STAMPS)/handoff
	rm -rf $(PARTITION_HANDOFF) $(PARTITION_HANDOFF_WORK)
	mkdir -p $(PARTITION_HANDOFF) $(PARTITION_HANDOFF_WORK)
	cp $(PARTITION_FINAL)/$(PARTITION).gds $(PARTITION_FINAL)/$(PARTITION).v $(PARTITION_HANDOFF)/
	cp $(PARTITION_VIEWS)/$(PARTITION).lef $(PARTITION_HANDOFF)/
	cp $(foreach name,$(HANDOFF_NAMES),$(PARTITION_VIEWS)/$(PARTITION)_$(name).lib) $(PARTITION_HANDOFF)/
	cp $(foreach name,$(HANDOFF_NAMES),$(PARTITION_VIEWS)/$(PARTITION)_$(name).spef) $(PARTITION_HANDOFF)/
	$(call handoff_sdcs,$(PARTITION),$(PARTITION_HANDOFF),$(PARTITION_HANDOFF_WORK))
	$(call handoff_latency,$(PARTITION),$(PARTITION_HANDOFF),$(PARTITION_HANDOFF_WORK))
	$(call handoff_check,$(PARTITION),$(PARTITION_HANDOFF),$(PARTITION_HANDOFF_WORK),$(PARTITION_HANDOFF_OUTPUT))
	@echo "# $(PARTITION) hand-off views, written by make handoff" > $@.new
	@echo "# Source database: $(PARTITION_RESULTS)/6_final.odb" >> $@.new
	@$(call handoff_row,view,file,corner,source)
	@$(call handoff_row,GDS,$(PARTITION).gds,all,6_final.gds merged with the cell GDS)
	@$(call handoff_row,LEF,$(PARTITION).lef,all,abstract of 6_final.odb$(comma) copied from $(PARTITION_VIEWS))
	@$(foreach name,$(HANDOFF_NAMES),$(call handoff_row,Liberty,$(PARTITION)_$(name).lib,$(name),timing model of 6_final.odb$(comma) func without driving cells$(comma) copied from $(PARTITION_VIEWS)))
	@$(call handoff_row,netlist,$(PARTITION).v,all,6_final.v)
	@$(foreach name,$(HANDOFF_NAMES),$(call handoff_row,SPEF,$(PARTITION)_$(name).spef,$(name),RCX extraction of 6_final.odb$(comma) copied from $(PARTITION_VIEWS)))
	@$(call handoff_sdc_rows,$(PARTITION))
	@$(call handoff_row,latency,$(PARTITION)_clock_latency.txt,all,clock arrival at the registers)
	@echo "# The SPEF files hold one extraction, since the kit's RCX rules have one corner." >> $@.new
	@echo "# Each SDC holds its port budgets' references as numbers for its own corner, so it needs" >> $@.new
	@echo "# nothing from outside. Read back, every port's slack is within $(HANDOFF_SLACK_LIMIT) ps of the committed SDC's." >> $@.new
	@echo "# The SRAM cells are empty in the GDS, since the kit has no layout for them." >> $@.new
	mv $@.new $@
	@ls -l $(PARTITION_HANDOFF)

# Engine top level
# The engine is characterized as a block in functional mode, with clk, pclk
# and tck, since the SoC times it in mission mode. Shift runs only on the
# tester's clocks, and its SDC is handed over for that. The SPEF holds the
# top's nets, and each partition instance takes the partition's own SPEF.
# The final folder, the results folder of the final database and the func
# SDC are those of the top that CHECK_TOP names, the top after ECO 2 by
# default.
HANDOFF_POOL_FINAL ?= $(CHECK_TOP_FINAL)
HANDOFF_POOL_RESULTS ?= build/$(CHECK_TOP)/orfs/results/asap7/$(POOL)/base
HANDOFF_POOL_FUNC_SDC ?= $(CHECK_TOP_SDC_func)
POOL_HANDOFF := $(HANDOFF)/$(POOL)
POOL_HANDOFF_WORK := $(dir $(HANDOFF_POOL_FINAL))handoff
POOL_HANDOFF_SDC := $(POOL_HANDOFF_WORK)/$(POOL).views.sdc
POOL_HANDOFF_OUTPUT := m_rec_tlast
handoff_libs_$(POOL) = $(filter-out %fakeram7_64x256.lib %fakeram7_128x64.lib,$(call flat_libs,$(1))) \
  $(POOL_PARTITION_VIEWS)/$(PARTITION)_$(1).lib
HANDOFF_LEFS_$(POOL) = $(POOL_LEFS)
HANDOFF_DEF_$(POOL) = $(HANDOFF_POOL_FINAL)/$(POOL).def
HANDOFF_SPEF_$(POOL) = $(HANDOFF_POOL_FINAL)/$(POOL)_CORNER.spef
HANDOFF_SDC_func_$(POOL) = $(HANDOFF_POOL_FUNC_SDC)
HANDOFF_SDC_shift_$(POOL) = $(POOL_SHIFT_SDC)
HANDOFF_BLOCK_$(POOL) = $(PARTITION)

$(POOL_STAMPS)/handoff: FORCE | $(HANDOFF_POOL_FINAL)/$(POOL).def
	$(call content_stamp,$(POOL_STAMPS)/final $(HANDOFF_POOL_FINAL)/$(POOL).def \
	  $(foreach name,$(HANDOFF_NAMES),$(HANDOFF_POOL_FINAL)/$(POOL)_$(name).spef) $(HANDOFF_POOL_RESULTS)/6_final.odb \
	  $(sort $(POOL_FUNC_SDC) $(HANDOFF_POOL_FUNC_SDC)) $(POOL_SHIFT_SDC) $(POOL_VIEWS) \
	  $(POOL_FLOW)/handoff_views.tcl $(HANDOFF_CHECK) $(HANDOFF_SDC_SCRIPTS) handoff.mk,$(HANDOFF_CORNERS) \
	  $(HANDOFF_CHECK_ORDER) $(POOL_HANDOFF_OUTPUT) $(POOL_TYPICAL_LIBS) $(HANDOFF_SDC_SETTINGS) \
	  $(HANDOFF_POOL_FINAL) $(HANDOFF_POOL_RESULTS) $(HANDOFF_POOL_FUNC_SDC))

# The timing views take the func SDC as the SS session read it, with the
# files that it sources from the repository written in, since the views'
# sessions read it from the work folder. Their logs go there too.
$(POOL_HANDOFF)/manifest.txt: $(POOL_STAMPS)/handoff
	rm -rf $(POOL_HANDOFF) $(POOL_HANDOFF_WORK)
	mkdir -p $(POOL_HANDOFF) $(POOL_HANDOFF_WORK)
	$(call handoff_sdcs,$(POOL),$(POOL_HANDOFF),$(POOL_HANDOFF_WORK))
	$(call handoff_latency,$(POOL),$(POOL_HANDOFF),$(POOL_HANDOFF_WORK))
	grep -v '^set_driving_cell' $(POOL_HANDOFF_WORK)/inlined_func_SS.sdc > $(POOL_HANDOFF_SDC)
	$(foreach view,$(HANDOFF_CORNERS), \
	  $(POOL_RUN_ORFS) run RUN_SCRIPT=$(abspath $(POOL_FLOW)/handoff_views.tcl) NUM_CORES=$(HANDOFF_THREADS) \
	    RESULTS_DIR=$(abspath $(HANDOFF_POOL_RESULTS)) LOG_DIR=$(abspath $(POOL_HANDOFF_WORK)) \
	    CORNERS=$(word 2,$(subst :, ,$(view))) HANDOFF_CORNER_NAME=$(word 1,$(subst :, ,$(view))) \
	    TYPICAL_LIB_FILES='$(POOL_TYPICAL_LIBS)' \
	    HANDOFF_SPEF=$(abspath $(HANDOFF_POOL_FINAL)/$(POOL)_$(word 1,$(subst :, ,$(view))).spef) \
	    HANDOFF_SDC=$(abspath $(POOL_HANDOFF_SDC)) HANDOFF_DIR=$(abspath $(POOL_HANDOFF)) \
	    > $(POOL_HANDOFF_WORK)/$(word 1,$(subst :, ,$(view))).log 2>&1 \
	    || { tail -20 $(POOL_HANDOFF_WORK)/$(word 1,$(subst :, ,$(view))).log; exit 1; } ;)
	cp $(HANDOFF_POOL_FINAL)/$(POOL).gds $(HANDOFF_POOL_FINAL)/$(POOL).v $(POOL_HANDOFF)/
	cp $(foreach name,$(HANDOFF_NAMES),$(HANDOFF_POOL_FINAL)/$(POOL)_$(name).spef) $(POOL_HANDOFF)/
	$(call handoff_check,$(POOL),$(POOL_HANDOFF),$(POOL_HANDOFF_WORK),$(POOL_HANDOFF_OUTPUT))
	@echo "# $(POOL) hand-off views, written by make handoff" > $@.new
	@echo "# Source database: $(HANDOFF_POOL_RESULTS)/6_final.odb" >> $@.new
	@$(call handoff_row,view,file,corner,source)
	@$(call handoff_row,GDS,$(POOL).gds,all,6_final.gds merged with the cell and partition GDS)
	@$(call handoff_row,LEF,$(POOL).lef,all,abstract of 6_final.odb)
	@$(foreach name,$(HANDOFF_NAMES),$(call handoff_row,Liberty,$(POOL)_$(name).lib,$(name),timing model of 6_final.odb with its SPEF and the partition $(name) view$(comma) func without driving cells))
	@$(call handoff_row,netlist,$(POOL).v,all,6_final.v$(comma) with bev_partition as a block)
	@$(foreach name,$(HANDOFF_NAMES),$(call handoff_row,SPEF,$(POOL)_$(name).spef,$(name),RCX extraction of 6_final.odb$(comma) top nets only$(comma) copied from $(HANDOFF_POOL_FINAL)))
	@$(call handoff_sdc_rows,$(POOL))
	@$(call handoff_row,latency,$(POOL)_clock_latency.txt,all,clock arrival at the registers and at each partition clk pin)
	@echo "# The SPEF files hold one extraction, since the kit's RCX rules have one corner." >> $@.new
	@echo "# Each instance u_part0 to u_part5 takes the partition's SPEF of the same corner." >> $@.new
	@echo "# Each SDC holds its port budgets' references as numbers for its own corner, so it needs" >> $@.new
	@echo "# nothing from outside. Read back, every port's slack is within $(HANDOFF_SLACK_LIMIT) ps of the committed SDC's." >> $@.new
	@echo "# The timing views leave out the SDC's exceptions given with -to (clock crossings, irq)," >> $@.new
	@echo "# so those paths can read tighter in them than in the SDC." >> $@.new
	@echo "# The SRAM cells are empty in the GDS, since the kit has no layout for them." >> $@.new
	mv $@.new $@
	@ls -l $(POOL_HANDOFF)

.PHONY: handoff handoff-partition handoff-pool
handoff-partition: $(PARTITION_HANDOFF)/manifest.txt
handoff-pool: $(POOL_HANDOFF)/manifest.txt
handoff: handoff-partition handoff-pool
