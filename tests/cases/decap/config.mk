export PLATFORM = ihp-sg13g2
export DESIGN_NAME = gcd
export DESIGN_NICKNAME = gcd_decap

CASE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(CASE_DIR)/../../..)

# NETLIST AND CONSTRAINTS
# SYNTH_NETLIST_FILES is given by the make call.
export SDC_FILE = $(FLOW_HOME)/designs/ihp-sg13g2/gcd/constraint.sdc

# FLOORPLAN
# A core of 100 um is the smallest that the platform's power ring takes,
# and the flow reports 45% utilization in it.
export DIE_AREA = 0 0 140 140
export CORE_AREA = 20 20 120 120

# PLACEMENT
export PLACE_DENSITY ?= 0.65

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# FILL
# late: the stock fill step places decap and fill cells after detailed
# routing. early: the project's hook places them before it.
DECAP_CASE ?= late
ifeq ($(DECAP_CASE),late)
export FILL_CELLS = sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1
else ifeq ($(DECAP_CASE),early)
export FILL_CELLS = sg13g2_fill_2 sg13g2_fill_1
export PRE_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/decap.tcl
else
$(error DECAP_CASE must be late or early, not $(DECAP_CASE))
endif
