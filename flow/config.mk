export PLATFORM = ihp-sg13g2
export DESIGN_NAME = fermont_dfe
export DESIGN_NICKNAME = fermont_dfe

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR := $(PROJECT_DIR)/flow
PDK_ROOT ?= /opt/pdk

# NETLIST AND CONSTRAINTS
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/fermont_dfe.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/func.sdc

# SRAM VIEWS
SRAM_MASTER = RM_IHPSG13_1P_512x64_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_MASTER).lef
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM_MASTER)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM_MASTER)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM_MASTER)_typ_1p20V_25C.lib
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM_MASTER).gds

# CORNERS
export CORNERS = slow fast
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

# FLOORPLAN
# floorplan.tcl replaces this first outline by one sized from the cell area
# after the scan swap and the tie cells.
export CORE_UTILIZATION = 54
export CORE_ASPECT_RATIO = 0.77
export CORE_MARGIN = 10
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
# The halos are floorplan.tcl's own blockages; the macro step adds none.
export MACRO_PLACE_HALO = 0 0
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FLOORPLAN_UTILIZATION = 0.54
export FLOORPLAN_ASPECT_RATIO = 1.3
# The FIFO channel's mouth carries about 330 nets, and Metal3 and Metal5
# give about 3.5 tracks an um across it after the layer adjustments, so
# 140 um leaves half as many again in hand.
export FLOORPLAN_FIFO_CHANNEL = 140
# About 120 nets pass between the west ends of the two coefficient channels.
# With the die margin of 20 um, a lane of 40 um gives them about 160 tracks.
export FLOORPLAN_WEST_LANE = 40
export FLOORPLAN_HALO = 10
export FLOORPLAN_KEEPOUT = 300
# About 30 nets pass the east end of the FIFO pair between its channel and
# the logic above it, and more climb past the east end of C4. The east
# margin is 40 um, twice the others, which gives them about 80 tracks on
# each upright layer outside the core.
export FLOORPLAN_EAST_MARGIN = 20.16
export FLOORPLAN_LOWER_CHANNEL_SHARE = 0.5
export FLOORPLAN_CORNER_DENSITY = 100
export FLOORPLAN_CORNER_REACH = 200
export FLOORPLAN_CORRIDOR_REACH = 0
export FLOORPLAN_FACE_REACH = 0
export FLOORPLAN_SOUTH_DENSITY = 100
export FLOORPLAN_NORTH_UNITS =
# Each SRAM read output drives this buffer at its pin.
export SRAM_READ_BUFFER = sg13g2_buf_4
# Tie cells are shared by up to 8 loads, the fanout limit, in squares of
# 40 um, so that no tie net reaches further than about ten rows.
export TIE_FANOUT = 8
export TIE_SPAN = 40

# POWER GRID
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# PLACEMENT
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/first_placement.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export IO_PLACER_H = Metal3 Metal5
export DESCRIPTOR_PINS = c3
export IO_PLACER_V = Metal2 Metal4

# DESIGN RULE REPAIR
# Repair works on estimated wires, and a net repaired to exactly the
# capacitance limit went 2 fF over it once routed and extracted, so the
# repairs keep 10% below the limits.
export CAP_MARGIN = 10
export SLEW_MARGIN = 10

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FASTROUTE_TCL = $(FLOW_DIR)/routing.tcl

# CLOCK TREE
# The fanout limit of 8 binds the leaves, and the skew bound keeps the tree
# builder from spending skew on timing. Port delays are set again once the
# tree stands, so the repair after the tree runs from the hook.
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0.15
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export BUDGET_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 0.1
# The repairs estimate wires with the platform's nominal capacitance, and
# sign-off extracts the slow corner with 1.12 times as much. The long SRAM
# write-data nets then lost up to 0.23 ns between the two, so setup repair
# aims 0.15 ns above zero. At 0.3 ns it rebuilt the SRAM read outputs' first
# gates far from their pins, and A_DOUT broke its 64 fF limit.
export SETUP_SLACK_MARGIN = 0.15

# GLOBAL ROUTE
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_global_route.tcl
export GLOBAL_ROUTE_OVERFLOW_LIMIT = 0
export SKIP_ANTENNA_REPAIR = 1

# DETAILED ROUTE AND FILL
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/decap.tcl
export DECAP_TCL = $(FLOW_DIR)/decap.tcl
export FILL_CELLS = sg13g2_fill_2 sg13g2_fill_1

# ECO
# After routing, sign-off's extraction is repeated and the repairs aim at
# these margins; most runs need no change.
export ECO_SETUP_MARGIN = 0.02
export ECO_HOLD_MARGIN = 0.02
