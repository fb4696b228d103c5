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

# Manifest line: view, file, corner or mode, source
comma := ,
handoff_row = printf '%-8s %-26s %-6s %s\n' '$(1)' '$(2)' '$(3)' '$(4)' >> $@.new;

# Partition
# The views that the top's flow reads are the hand-off's LEF, Liberty and
# SPEF, written from the same final database and SDC, so they are copied.
PARTITION_HANDOFF := $(HANDOFF)/$(PARTITION)
PARTITION_HANDOFF_WORK := $(PARTITION_BUILD)/handoff
PARTITION_HANDOFF_OUTPUT := rec_tlast

$(PARTITION_STAMPS)/handoff: FORCE | $(PARTITION_VIEWS)/$(PARTITION).lef
	$(call content_stamp,$(PARTITION_STAMPS)/final $(PARTITION_STAMPS)/views $(PARTITION_FUNC_SDC) \
	  $(PARTITION_SHIFT_SDC) $(HANDOFF_CHECK) handoff.mk,$(HANDOFF_NAMES) $(HANDOFF_CHECK_ORDER) $(PARTITION_HANDOFF_OUTPUT))

$(PARTITION_HANDOFF)/manifest.txt: $(PARTITION_STAMPS)/handoff
	rm -rf $(PARTITION_HANDOFF) $(PARTITION_HANDOFF_WORK)
	mkdir -p $(PARTITION_HANDOFF) $(PARTITION_HANDOFF_WORK)
	cp $(PARTITION_FINAL)/$(PARTITION).gds $(PARTITION_FINAL)/$(PARTITION).v $(PARTITION_HANDOFF)/
	cp $(PARTITION_VIEWS)/$(PARTITION).lef $(PARTITION_HANDOFF)/
	cp $(foreach name,$(HANDOFF_NAMES),$(PARTITION_VIEWS)/$(PARTITION)_$(name).lib) $(PARTITION_HANDOFF)/
	cp $(foreach name,$(HANDOFF_NAMES),$(PARTITION_VIEWS)/$(PARTITION)_$(name).spef) $(PARTITION_HANDOFF)/
	cp $(PARTITION_FUNC_SDC) $(PARTITION_SHIFT_SDC) $(PARTITION_HANDOFF)/
	$(call handoff_check,$(PARTITION),$(PARTITION_HANDOFF),$(PARTITION_HANDOFF_WORK),$(PARTITION_HANDOFF_OUTPUT))
	@echo "# $(PARTITION) hand-off views, written by make handoff" > $@.new
	@echo "# Source database: $(PARTITION_RESULTS)/6_final.odb" >> $@.new
	@$(call handoff_row,view,file,corner,source)
	@$(call handoff_row,GDS,$(PARTITION).gds,all,6_final.gds merged with the cell GDS)
	@$(call handoff_row,LEF,$(PARTITION).lef,all,abstract of 6_final.odb$(comma) copied from $(PARTITION_VIEWS))
	@$(foreach name,$(HANDOFF_NAMES),$(call handoff_row,Liberty,$(PARTITION)_$(name).lib,$(name),timing model of 6_final.odb$(comma) func without driving cells$(comma) copied from $(PARTITION_VIEWS)))
	@$(call handoff_row,netlist,$(PARTITION).v,all,6_final.v)
	@$(foreach name,$(HANDOFF_NAMES),$(call handoff_row,SPEF,$(PARTITION)_$(name).spef,$(name),RCX extraction of 6_final.odb$(comma) copied from $(PARTITION_VIEWS)))
	@$(call handoff_row,SDC,$(notdir $(PARTITION_FUNC_SDC)),func,$(PARTITION_FUNC_SDC))
	@$(call handoff_row,SDC,$(notdir $(PARTITION_SHIFT_SDC)),shift,$(PARTITION_SHIFT_SDC))
	@echo "# The SPEF files hold one extraction, since the kit's RCX rules have one corner." >> $@.new
	@echo "# The SRAM cells are empty in the GDS, since the kit has no layout for them." >> $@.new
	mv $@.new $@
	@ls -l $(PARTITION_HANDOFF)

# Engine top level
# The engine is characterized as a block in functional mode, with clk, pclk
# and tck, since the SoC times it in mission mode. Shift runs only on the
# tester's clocks, and its SDC is handed over for that. The SPEF holds the
# top's nets, and each partition instance takes the partition's own SPEF.
POOL_HANDOFF := $(HANDOFF)/$(POOL)
POOL_HANDOFF_WORK := $(POOL_BUILD)/handoff
POOL_HANDOFF_SDC := $(POOL_HANDOFF_WORK)/$(POOL).views.sdc
POOL_HANDOFF_OUTPUT := m_rec_tlast

$(POOL_STAMPS)/handoff: FORCE | $(POOL_FINAL)/$(POOL).def
	$(call content_stamp,$(POOL_STAMPS)/final $(POOL_FUNC_SDC) $(POOL_SHIFT_SDC) $(POOL_VIEWS) \
	  $(POOL_FLOW)/handoff_views.tcl $(HANDOFF_CHECK) handoff.mk,$(HANDOFF_CORNERS) $(HANDOFF_CHECK_ORDER) \
	  $(POOL_HANDOFF_OUTPUT) $(POOL_TYPICAL_LIBS))

$(POOL_HANDOFF)/manifest.txt: $(POOL_STAMPS)/handoff
	rm -rf $(POOL_HANDOFF) $(POOL_HANDOFF_WORK)
	mkdir -p $(POOL_HANDOFF) $(POOL_HANDOFF_WORK)
	grep -v '^set_driving_cell' $(POOL_FUNC_SDC) > $(POOL_HANDOFF_SDC)
	$(foreach view,$(HANDOFF_CORNERS), \
	  $(POOL_RUN_ORFS) run RUN_SCRIPT=$(abspath $(POOL_FLOW)/handoff_views.tcl) NUM_CORES=$(HANDOFF_THREADS) \
	    CORNERS=$(word 2,$(subst :, ,$(view))) HANDOFF_CORNER_NAME=$(word 1,$(subst :, ,$(view))) \
	    TYPICAL_LIB_FILES='$(POOL_TYPICAL_LIBS)' \
	    HANDOFF_SPEF=$(abspath $(POOL_FINAL)/$(POOL)_$(word 1,$(subst :, ,$(view))).spef) \
	    HANDOFF_SDC=$(abspath $(POOL_HANDOFF_SDC)) HANDOFF_DIR=$(abspath $(POOL_HANDOFF)) \
	    > $(POOL_HANDOFF_WORK)/$(word 1,$(subst :, ,$(view))).log 2>&1 \
	    || { tail -20 $(POOL_HANDOFF_WORK)/$(word 1,$(subst :, ,$(view))).log; exit 1; } ;)
	cp $(POOL_FINAL)/$(POOL).gds $(POOL_FINAL)/$(POOL).v $(POOL_HANDOFF)/
	cp $(foreach name,$(HANDOFF_NAMES),$(POOL_FINAL)/$(POOL)_$(name).spef) $(POOL_HANDOFF)/
	cp $(POOL_FUNC_SDC) $(POOL_SHIFT_SDC) $(POOL_HANDOFF)/
	$(call handoff_check,$(POOL),$(POOL_HANDOFF),$(POOL_HANDOFF_WORK),$(POOL_HANDOFF_OUTPUT))
	@echo "# $(POOL) hand-off views, written by make handoff" > $@.new
	@echo "# Source database: $(POOL_RESULTS)/6_final.odb" >> $@.new
	@$(call handoff_row,view,file,corner,source)
	@$(call handoff_row,GDS,$(POOL).gds,all,6_final.gds merged with the cell and partition GDS)
	@$(call handoff_row,LEF,$(POOL).lef,all,abstract of 6_final.odb)
	@$(foreach name,$(HANDOFF_NAMES),$(call handoff_row,Liberty,$(POOL)_$(name).lib,$(name),timing model of 6_final.odb with its SPEF and the partition $(name) view$(comma) func without driving cells))
	@$(call handoff_row,netlist,$(POOL).v,all,6_final.v$(comma) with bev_partition as a block)
	@$(foreach name,$(HANDOFF_NAMES),$(call handoff_row,SPEF,$(POOL)_$(name).spef,$(name),RCX extraction of 6_final.odb$(comma) top nets only$(comma) copied from $(POOL_FINAL)))
	@$(call handoff_row,SDC,$(notdir $(POOL_FUNC_SDC)),func,$(POOL_FUNC_SDC))
	@$(call handoff_row,SDC,$(notdir $(POOL_SHIFT_SDC)),shift,$(POOL_SHIFT_SDC))
	@echo "# The SPEF files hold one extraction, since the kit's RCX rules have one corner." >> $@.new
	@echo "# Each instance u_part0 to u_part5 takes the partition's SPEF of the same corner." >> $@.new
	@echo "# The timing views leave out the SDC's exceptions given with -to (clock crossings, irq)," >> $@.new
	@echo "# so those paths can read tighter in them than in the SDC." >> $@.new
	@echo "# The SRAM cells are empty in the GDS, since the kit has no layout for them." >> $@.new
	mv $@.new $@
	@ls -l $(POOL_HANDOFF)

.PHONY: handoff handoff-partition handoff-pool
handoff-partition: $(PARTITION_HANDOFF)/manifest.txt
handoff-pool: $(POOL_HANDOFF)/manifest.txt
handoff: handoff-partition handoff-pool
