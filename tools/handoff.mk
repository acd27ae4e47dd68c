# HAND-OFF VIEWS
# Each corner's timing view and SPEF come from a laypnr session of its own
# with that corner's Liberty alone, since a session with several corners
# gives every view the slow clock-to-output.
HANDOFF_ODB ?= $(PNR_RESULTS)/6_final.odb
HANDOFF_SDC ?= $(HANDOFF_ODB:.odb=.sdc)
HANDOFF_GDS ?= $(FINAL_GDS)
HANDOFF_DIR ?= build/handoff
HANDOFF_WORK ?= build/handoff_work
HANDOFF_CORNERS := slow typ fast
HANDOFF_THREADS ?= 4
CLEAN_DIRS += $(HANDOFF_DIR) $(HANDOFF_WORK)

CELL_LIB_slow := $(SLOW_LIB)
CELL_LIB_typ := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CELL_LIB_fast := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
SRAM_LIB_slow := $(SRAM_SLOW_LIB)
SRAM_LIB_typ := $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
SRAM_LIB_fast := $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib

# The platform ships one set of extraction rules, which sign-off also takes
# for this kit, so every corner is extracted with it unless set otherwise.
RCX_RULES_slow ?= $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
RCX_RULES_typ ?= $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
RCX_RULES_fast ?= $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

HANDOFF_VIEWS := $(HANDOFF_DIR)/$(DESIGN).gds $(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_DIR)/$(DESIGN).v \
	$(HANDOFF_DIR)/$(DESIGN).sdc \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(corner).lib $(HANDOFF_DIR)/$(DESIGN)_$(corner).spef)

handoff: $(HANDOFF_VIEWS)

# constraints of the timing views
# write_timing_model counts the driving cell of the clock ports into every
# arc, so the views are timed from a copy without set_driving_cell.
$(HANDOFF_WORK)/views.sdc: $(FUNC_SDC)
	mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@
	if grep -n 'set_driving_cell' $@; then echo "$@: set_driving_cell is still there" >&2; exit 1; fi

$(HANDOFF_DIR)/$(DESIGN)_%.lib $(HANDOFF_DIR)/$(DESIGN)_%.spef: $(HANDOFF_ODB) $(HANDOFF_WORK)/views.sdc flow/handoff_timing.tcl
	mkdir -p $(HANDOFF_DIR)
	HANDOFF_ODB=$(HANDOFF_ODB) CELL_LIB=$(CELL_LIB_$*) SRAM_LIB=$(SRAM_LIB_$*) RCX_RULES=$(RCX_RULES_$*) \
	VIEW_SDC=$(HANDOFF_WORK)/views.sdc DESIGN=$(DESIGN) LIBRARY_NAME=$(DESIGN)_$* \
	SPEF=$(HANDOFF_DIR)/$(DESIGN)_$*.spef LIB=$(HANDOFF_DIR)/$(DESIGN)_$*.lib \
		laypnr -threads $(HANDOFF_THREADS) -exit flow/handoff_timing.tcl > $(HANDOFF_WORK)/timing_$*.log 2>&1 \
		|| { tail -n 20 $(HANDOFF_WORK)/timing_$*.log; rm -f $(HANDOFF_DIR)/$(DESIGN)_$*.lib $(HANDOFF_DIR)/$(DESIGN)_$*.spef; exit 1; }

# abstract and netlist
$(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_DIR)/$(DESIGN).v &: $(HANDOFF_ODB) flow/handoff_abstract.tcl
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	HANDOFF_ODB=$(HANDOFF_ODB) LEF=$(HANDOFF_DIR)/$(DESIGN).lef NETLIST=$(HANDOFF_DIR)/$(DESIGN).v \
		laypnr -threads $(HANDOFF_THREADS) -exit flow/handoff_abstract.tcl > $(HANDOFF_WORK)/abstract.log 2>&1 \
		|| { tail -n 20 $(HANDOFF_WORK)/abstract.log; rm -f $(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_DIR)/$(DESIGN).v; exit 1; }

$(HANDOFF_DIR)/$(DESIGN).gds: $(HANDOFF_GDS)
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(DESIGN).sdc: $(HANDOFF_SDC)
	mkdir -p $(@D)
	cp $< $@

.PHONY: handoff
