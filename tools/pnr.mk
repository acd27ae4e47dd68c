# LAYOUT
# The stock flow runs on laypnr, one stage at a time, so that a changed hook
# reruns its own stage and those after it.
FLOW_HOME ?= /opt/orfs/flow
PNR_DIR ?= build/flow
PNR_NETLIST ?= $(SYNTH_NETLIST)
PNR_SDC ?= $(FUNC_SDC)
PNR_RESULTS := $(abspath $(PNR_DIR))/results/ihp-sg13g2/$(DESIGN)/base

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk FLOW_HOME=$(FLOW_HOME) \
	WORK_HOME=$(abspath $(PNR_DIR)) OPENROAD_EXE=/usr/local/bin/laypnr NUM_CORES=8 \
	SYNTH_NETLIST_FILES=$(abspath $(PNR_NETLIST)) SDC_FILE=$(abspath $(PNR_SDC))

FLOORPLAN_HOOKS := flow/config.mk flow/floorplan.tcl flow/scan_swap.tcl flow/macros.tcl flow/tracks.tcl
EARLY_INPUT := $(PNR_DIR)/placed.def
CLEAN_DIRS += $(PNR_DIR)

floorplan: $(PNR_DIR)/floorplan.def
place: $(PNR_DIR)/placed.def

# netlist
$(PNR_RESULTS)/1_synth.odb: $(PNR_NETLIST) $(PNR_SDC) flow/config.mk
	$(ORFS) do-yosys do-1_synth

# floorplan, scan swap, macros and rows
$(PNR_RESULTS)/2_3_floorplan_tapcell.odb: $(PNR_RESULTS)/1_synth.odb $(FLOORPLAN_HOOKS)
	$(ORFS) do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell

# power grid
$(PNR_RESULTS)/2_floorplan.odb: $(PNR_RESULTS)/2_3_floorplan_tapcell.odb flow/pdn.tcl
	$(ORFS) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

$(PNR_DIR)/floorplan.def: $(PNR_RESULTS)/2_floorplan.odb flow/check_layout.tcl
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_layout.tcl RUN_LOG_NAME_STEM=2_check CHECK_STAGE=floorplan
	$(ORFS) 2_floorplan.odb.def
	cp $(PNR_RESULTS)/2_floorplan.odb.def $@

# first placement and scan stitching
$(PNR_RESULTS)/3_1_place_gp_skip_io.odb: $(PNR_RESULTS)/2_floorplan.odb flow/scan_stitch.tcl
	$(ORFS) do-3_1_place_gp_skip_io
	cp $(PNR_RESULTS)/scan_chains.txt $(PNR_DIR)/scan_chains.txt

# pins
$(PNR_RESULTS)/3_2_place_iop.odb: $(PNR_RESULTS)/3_1_place_gp_skip_io.odb flow/pins.tcl
	$(ORFS) do-3_2_place_iop

# global placement, repair and detailed placement
$(PNR_RESULTS)/3_place.odb: $(PNR_RESULTS)/3_2_place_iop.odb
	$(ORFS) do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(PNR_DIR)/placed.def: $(PNR_RESULTS)/3_place.odb flow/check_layout.tcl
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_layout.tcl RUN_LOG_NAME_STEM=3_check CHECK_STAGE=place
	$(ORFS) 3_place.odb.def
	cp $(PNR_RESULTS)/3_place.odb.def $@
