# HAND-OFF VIEWS
# Each timing view comes from a laypnr session of its own with one corner's
# Liberty and SPEF alone, since a session with several corners gives every
# view the slow clock-to-output.
HANDOFF_ODB ?= $(PNR_RESULTS)/6_final.odb
HANDOFF_DEF ?= $(FINAL_DEF)
HANDOFF_GDS ?= $(FINAL_GDS)
HANDOFF_DIR ?= build/handoff
HANDOFF_WORK ?= build/handoff_work
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift
HANDOFF_THREADS ?= 4
LAYPNR := laypnr -threads $(HANDOFF_THREADS) -exit
CLEAN_DIRS += $(HANDOFF_DIR) $(HANDOFF_WORK)

CELL_LIB_slow := $(SLOW_LIB)
CELL_LIB_typ := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CELL_LIB_fast := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
SRAM_LIB_slow := $(SRAM_SLOW_LIB)
SRAM_LIB_typ := $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
SRAM_LIB_fast := $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib
MODE_SDC_func := $(FUNC_SDC)
MODE_SDC_shift := constraints/shift.sdc

# Sign-off extracts with the kit's own rules at nominal and scales the
# capacitance of the outer corners. The platform's rcx_patterns.rules is a
# link to a file equal to these rules.
RCX_RULES ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
CAP_SCALE_slow := 1.12
CAP_SCALE_typ := 1
CAP_SCALE_fast := 0.88

HANDOFF_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(corner).spef)
HANDOFF_LIBS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(HANDOFF_DIR)/$(DESIGN)_$(mode)_$(corner).lib))
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(DESIGN)_$(mode).sdc)
HANDOFF_LATENCY := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(HANDOFF_WORK)/latency_$(mode)_$(corner).txt))
HANDOFF_VIEWS := $(HANDOFF_DIR)/$(DESIGN).gds $(HANDOFF_DIR)/$(DESIGN).lef \
	$(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_DIR)/$(DESIGN)_power.v \
	$(HANDOFF_SDCS) $(HANDOFF_SPEF) $(HANDOFF_LIBS)

handoff: $(HANDOFF_VIEWS)

# PARASITICS
$(HANDOFF_WORK)/nominal.spef: $(HANDOFF_ODB) flow/handoff_extract.tcl flow/via_ohms.tcl
	mkdir -p $(@D)
	HANDOFF_ODB=$(HANDOFF_ODB) CELL_LIB=$(CELL_LIB_typ) SRAM_LIB=$(SRAM_LIB_typ) RCX_RULES=$(RCX_RULES) SPEF=$@ \
	TECH_LEF=$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
		$(LAYPNR) flow/handoff_extract.tcl > $(HANDOFF_WORK)/extract.log 2>&1 \
		|| { tail -n 20 $(HANDOFF_WORK)/extract.log; rm -f $@; exit 1; }
	test "$$(grep -c '^\*C_UNIT 1 PF$$' $@)" = 1 \
		|| { echo "$@: no single '*C_UNIT 1 PF' header to scale" >&2; rm -f $@; exit 1; }

# Every capacitance of a corner, totals, ground and coupling, is multiplied by
# the corner's factor under the header's unit of 1 PF. A reader that takes
# the values without the unit then still gets the corner.
$(HANDOFF_DIR)/$(DESIGN)_%.spef: $(HANDOFF_WORK)/nominal.spef scripts/scale_spef.py
	mkdir -p $(@D)
	python3 scripts/scale_spef.py --factor $(CAP_SCALE_$*) $< $@ || { rm -f $@; exit 1; }

# CONSTRAINTS OF THE TIMING VIEWS
# write_timing_model counts the driving cell of the clock ports into every
# arc, so the views are timed from a copy without set_driving_cell.
$(HANDOFF_WORK)/views_%.sdc: $(MODE_SDC_func) $(MODE_SDC_shift)
	mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell/d' $(MODE_SDC_$*) > $@
	if grep -n 'set_driving_cell' $@; then echo "$@: set_driving_cell is still there" >&2; rm -f $@; exit 1; fi

# TIMING VIEWS
# The functional and shift sessions also write the clock insertion delay of
# their corner.
define timing_view
$(HANDOFF_DIR)/$(DESIGN)_$(1)_$(2).lib $(HANDOFF_WORK)/latency_$(1)_$(2).txt &: $(HANDOFF_ODB) \
		$(HANDOFF_DIR)/$(DESIGN)_$(2).spef $(HANDOFF_WORK)/views_$(1).sdc flow/handoff_timing.tcl
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	HANDOFF_ODB=$(HANDOFF_ODB) CELL_LIB=$(CELL_LIB_$(2)) SRAM_LIB=$(SRAM_LIB_$(2)) \
	SPEF=$(HANDOFF_DIR)/$(DESIGN)_$(2).spef VIEW_SDC=$(HANDOFF_WORK)/views_$(1).sdc \
	DESIGN=$(DESIGN) LIBRARY_NAME=$(DESIGN)_$(1)_$(2) CORNER=$(2) \
	LIB=$(HANDOFF_DIR)/$(DESIGN)_$(1)_$(2).lib LATENCY=$(HANDOFF_WORK)/latency_$(1)_$(2).txt \
		$(LAYPNR) flow/handoff_timing.tcl > $(HANDOFF_WORK)/timing_$(1)_$(2).log 2>&1 \
		|| { tail -n 20 $(HANDOFF_WORK)/timing_$(1)_$(2).log; \
		     rm -f $(HANDOFF_DIR)/$(DESIGN)_$(1)_$(2).lib $(HANDOFF_WORK)/latency_$(1)_$(2).txt; exit 1; }
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(eval $(call timing_view,$(mode),$(corner)))))

# CONSTRAINTS FOR THE CHIP
# The port budgets are written out against the three corners' parasitics.
# The driving cell loses its library name, which only one corner has. The
# writer drops comments, so the reasons for the mode's case analysis and the
# added uncertainty between the clocks are put back above them.
SDC_REASONS := -e '/^set_case_analysis .*scan_en/i \# scan_en is 0 in functional mode and 1 in scan shift, which sets the scan muxes and clock gates.' \
	-e '0,/^set_clock_uncertainty -rise_from/ { /^set_clock_uncertainty -rise_from/i \# The clk and aclk ports may be up to 0.2 ns apart, so that skew is added to the uncertainty of every path between the two clocks.' \
	-e '}'
define mode_sdc
$(HANDOFF_DIR)/$(DESIGN)_$(1).sdc: $(HANDOFF_ODB) $(HANDOFF_SPEF) $(MODE_SDC_$(1)) flow/handoff_sdc.tcl
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	HANDOFF_ODB=$(HANDOFF_ODB) MODE_SDC=$(MODE_SDC_$(1)) SDC=$(HANDOFF_WORK)/written_$(1).sdc \
	$(foreach corner,$(HANDOFF_CORNERS),CELL_LIB_$(corner)=$(CELL_LIB_$(corner)) \
		SRAM_LIB_$(corner)=$(SRAM_LIB_$(corner)) SPEF_$(corner)=$(HANDOFF_DIR)/$(DESIGN)_$(corner).spef) \
		$(LAYPNR) flow/handoff_sdc.tcl > $(HANDOFF_WORK)/sdc_$(1).log 2>&1 \
		|| { tail -n 20 $(HANDOFF_WORK)/sdc_$(1).log; exit 1; }
	sed -e '/^# generated-by:/d' -e '/^# libraries:/d' -e 's/-library [^ ]* //' $(SDC_REASONS) \
		$(HANDOFF_WORK)/written_$(1).sdc > $$@
	test "$$$$(grep -c '^# scan_en is 0\|^# The clk and aclk ports' $$@)" = 2 \
		|| { echo "$$@: the reasons were not put back" >&2; rm -f $$@; exit 1; }
	if grep -nE 'source|at_mean_arrival|-library|/(opt|work|home|tmp)/|build/' $$@; then \
		echo "$$@: a path, a library or the budget helper is still there" >&2; rm -f $$@; exit 1; fi
	grep -q 'set_input_delay' $$@ || { echo "$$@: no port budget" >&2; rm -f $$@; exit 1; }
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call mode_sdc,$(mode))))

# ABSTRACT AND NETLISTS
$(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_DIR)/$(DESIGN)_power.v &: $(HANDOFF_ODB) \
		flow/handoff_abstract.tcl
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	HANDOFF_ODB=$(HANDOFF_ODB) LEF=$(HANDOFF_DIR)/$(DESIGN).lef NETLIST=$(HANDOFF_DIR)/$(DESIGN).v \
	POWER_NETLIST=$(HANDOFF_DIR)/$(DESIGN)_power.v \
		$(LAYPNR) flow/handoff_abstract.tcl > $(HANDOFF_WORK)/abstract.log 2>&1 \
		|| { tail -n 20 $(HANDOFF_WORK)/abstract.log; \
		     rm -f $(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_DIR)/$(DESIGN)_power.v; exit 1; }

$(HANDOFF_DIR)/$(DESIGN).gds: $(HANDOFF_GDS)
	mkdir -p $(@D)
	cp $< $@

.PHONY: handoff
