# DECAP CASE
# ORFS's gcd block, synthesized here and routed twice on laypnr: with the
# decap cells placed by the stock fill step after detailed routing (late)
# and by flow/decap.tcl before it (early).
FLOW_HOME ?= /opt/orfs/flow
DECAP_CASE_DIR ?= build/decap_case
DECAP_CASE_CORES ?= 4
DECAP_CASE_WORK := $(abspath $(DECAP_CASE_DIR))
DECAP_CASE_RESULTS := $(DECAP_CASE_WORK)/flow/results/ihp-sg13g2/gcd_decap
CLEAN_DIRS += $(DECAP_CASE_DIR)

$(DECAP_CASE_WORK)/gcd.v:
	mkdir -p $(DECAP_CASE_WORK)
	gatesyn --top gcd --lib $(SLOW_LIB) --lef $(TECH_LEF) --threads $(DECAP_CASE_CORES) --same-polarity \
		--sdc $(FLOW_HOME)/designs/ihp-sg13g2/gcd/constraint.sdc \
		-o $@ $(FLOW_HOME)/designs/src/gcd/gcd.v > $(DECAP_CASE_WORK)/synth.log 2>&1 \
		|| { tail -n 5 $(DECAP_CASE_WORK)/synth.log; exit 1; }

# Each variant starts from an empty folder, since the stock Makefile would
# otherwise keep the stages of an earlier run. The GDS files are kept for a
# look after the checks, which make would delete as intermediate files.
.PRECIOUS: $(DECAP_CASE_RESULTS)/%/6_final.gds

$(DECAP_CASE_RESULTS)/%/6_final.gds: $(DECAP_CASE_WORK)/gcd.v tests/cases/decap/config.mk flow/decap.tcl
	rm -rf $(addsuffix /ihp-sg13g2/gcd_decap/$*,$(addprefix $(DECAP_CASE_WORK)/flow/,results logs reports objects))
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/tests/cases/decap/config.mk \
		FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(DECAP_CASE_WORK)/flow OPENROAD_EXE=/usr/local/bin/laypnr \
		NUM_CORES=$(DECAP_CASE_CORES) SYNTH_NETLIST_FILES=$< DECAP_CASE=$* FLOW_VARIANT=$* \
		> $(DECAP_CASE_WORK)/flow_$*.log 2>&1 || { tail -n 20 $(DECAP_CASE_WORK)/flow_$*.log; exit 1; }
