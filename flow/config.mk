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
export POST_TAPCELL_TCL = $(FLOW_DIR)/read_buffers.tcl
# The halos are floorplan.tcl's own blockages; the macro step adds none.
export MACRO_PLACE_HALO = 0 0
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FLOORPLAN_UTILIZATION = 0.54
# Release 1.4 keeps the outline of release 1.3, which the chip team's top
# level is built round.
export FLOORPLAN_DIE = 1923.84 1462.86
export FLOORPLAN_ASPECT_RATIO = 1.3
# The FIFO channel's mouth carries about 330 nets, and Metal3 and Metal5
# give about 3.5 tracks an um across it after the layer adjustments, so
# 140 um leaves half as many again in hand.
export FLOORPLAN_FIFO_CHANNEL = 140
# About 120 nets pass between the west ends of the two coefficient channels,
# and the descriptor nets join them in front of the backs of C2 and C1. With
# the die margin of 20 um, a lane of 48 um gives them about 190 tracks.
export FLOORPLAN_WEST_LANE = 48
export FLOORPLAN_HALO = 10
export FLOORPLAN_KEEPOUT = 300
# Between C4 and the keep-out, a lane of three halos takes the nets from the
# east margin to the logic above C4. Two halos overflowed there once the
# FIFO logic of release 1.2 grew into the band above F1.
export FLOORPLAN_C4_GAP = 30
# About 120 nets pass the east end of F1 between the FIFO channel and the
# logic above it, and more climb past the east end of C4. The east margin is
# 40 um, 20 um more than the others, which gives them about 80 tracks on
# each upright layer outside the core.
export FLOORPLAN_EAST_MARGIN = 20.16
# Every net between the lower coefficient channel and the rest of the die
# crosses the corridor beside F1, so the lower channel takes 35% of the
# column's free height and the upper one the rest.
export FLOORPLAN_LOWER_CHANNEL_SHARE = 0.35
# Cells fill at most 30% of the area 200 um west of C4, from 100 um below its
# south-west corner to 200 um above it. At 40% of a 200 um square round the
# corner, the held-sample FIFO of release 1.2 left global routing
# overflowing round that corner and up C4's west side.
export FLOORPLAN_CORNER_DENSITY = 30
export FLOORPLAN_CORNER_REACH = 200
# Each SRAM read output drives this buffer at its pin.
export SRAM_READ_BUFFER = sg13g2_buf_4
# Tie cells are shared by up to 8 loads, the fanout limit, in squares of
# 40 um, so that no tie net reaches further than about ten rows.
export TIE_FANOUT = 8
export TIE_SPAN = 40
# The outline counts a tie cell for this many tied pins. Fanout and span
# together let the sharing reach 3.2 pins a tie in release 1.1 and 3.4 in
# 1.2 (7,159 pins on 2,097 ties), not the fanout limit of 8 that the outline
# assumed before, which put the placed cells of 1.2 0.16 points over the
# layout check's band.
export FLOORPLAN_TIE_SHARE = 3.0

# POWER GRID
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# PLACEMENT
# At the platform's density of 0.65 the placer spread the sequencer into the
# south channels, and about 300 of its own nets crossed the corridor beside
# F1. At 0.72 each unit stayed together, but in the first full layout of
# release 1.4 2,516 sequencer cells still stood in the coefficient channels,
# and their nets overflowed global routing where they turn round the
# column's corners at the channel mouths (8 tracks). At 0.80 1,931 do, and
# 1 track is left (run record "Global route overflow of release 1.4").
export PLACE_DENSITY = 0.80
# The clock tree and the repairs after placement add about 2,000 buffers and
# their nets, so the placer swells cells until the routes it foresees use at
# most 90% of the capacity, not all of it.
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.9
# The sequencer's cells get a site of room on each side for global
# placement, because its own nets overflowed where it stands.
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/control_padding.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/first_placement.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
# Spare groups for metal-only changes go in once global placement has spread
# the logic, so that they can be spread over it, and are fixed there before
# repair and the clock tree, which then route and size around them. The
# input port buffers then move in front of their pins, and the SRAM capture
# registers, fixed since the floorplan, go back to the placer.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl
export SPARE_PREFIX = spare_
export SPARE_PERCENT = 1
# Release 1.4 keeps the 54 groups of releases 1.2 and 1.3 (0.99% of its
# logic cells), which the integration notes offer for metal-only changes.
export SPARE_GROUPS = 54
export SPARE_CLEARANCE = 100
export IO_PLACER_H = Metal3 Metal5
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
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_capacity.tcl

# CLOCK TREE
# The fanout limit of 8 binds the leaves, and the skew bound keeps the tree
# builder from spending skew on timing. CTS_TOOL_ARGS carries the options of
# the tree builder that OpenROAD does not have (see tools/). The list offers
# inverters first, with buffers of drive 4 to 16 because the tree builder
# fails with inverters alone. Left to its own slew aim, the tree builder made
# edges far sharper than sign-off's limit of 150 ps at the typical corner
# asks, on 11 to 14 levels; an aim of 0.2 ns at the slow corner gives 8 to
# 10 levels and about 105 ps at the typical corner, and takes most of the
# clock power off the free tree (run record "Clock tree of release 1.2").
CTS_TOOL_ARGS ?=
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0.15 -max_slew 0.2 $(CTS_TOOL_ARGS) \
	-buf_list {sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
# Clock gates are copied where their registers spread over more than this
# half perimeter. Every copy is a sink of the free tree and switches on
# every edge, while most gates are enabled in under a twentieth of the
# cycles, so copies cost far more than the gated wire that they save. At
# 400 um (release 1.1) the gates and their copies took 1.34 mW and the free
# tree 4.64 mW; at 800 um 39 gates keep copies, and with no copies at all the
# hold repair after the tree grew by a fifth.
export PRE_CTS_TCL = $(FLOW_DIR)/cts_gates.tcl
export CTS_GATE_SPAN = 800
# The specification's register skew of clk at the slow corner. make
# clock-skew fails above it on the routed layout; the tree stage's clock
# report only warns.
export CLOCK_SKEW_LIMIT = 0.25
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
# Each SRAM clock pin is fed from this many stages up the tree, which clocks
# the SRAMs 0.1 to 0.5 ns ahead of the registers. Two stages left 584 hold
# buffers after the tree, four 341 (run record "Clock tree of release 1.2").
export SRAM_CLOCK_LEAD = 4
export BUDGET_SDC = $(SDC_FILE)
# The repairs estimate each corner as sign-off extracts it. On the worst 50
# endpoints of a routed layout, the estimate at global route was up to
# 0.20 ns better than sign-off for setup (12 of them by over 0.1 ns), and up
# to 0.17 ns better for hold (2 of them by over 0.1 ns), so setup repair aims
# 0.2 ns above zero. Hold repair aimed 0.1 ns above zero until the first full
# layout of release 1.4, whose longer tree (1.84 to 2.15 ns) took 437 hold
# buffers after the tree against 252 in 1.3; at 0.05 ns it took 267. The
# ECO stage mends what hold misses with sign-off's own parasitics (run
# record "Hold buffers of release 1.4").
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.2

# GLOBAL ROUTE
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_global_route.tcl
# The last global route must leave no track over the adjusted capacity
# (see the specification's floorplan section). Since the sequencer repairs
# it leaves one at the upper channel mouth's lower corner, a miss listed
# in signoff/pending as global-route-overflow (run record "Sequencer
# repairs"). The flow goes on up to the listed figure and stops above it.
export GLOBAL_ROUTE_OVERFLOW_LIMIT = 0
export GLOBAL_ROUTE_OVERFLOW_LISTED = 1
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
# A coefficient SRAM's read buffer whose slowest edge at the slow corner,
# with sign-off's parasitics, is over this becomes the stronger one, which
# still fits between two read pins; the specification allows 0.5 ns. After
# global routing the estimate priced the long Metal5 nets into C4 well under
# their extracted capacitance, so a read net that it put under 0.3 ns came
# to 0.504 ns at sign-off, and sizing there brought back an overflow by
# its incremental route (run record "SRAM read paths of release 1.4").
export SRAM_READ_SLEW = 0.4
export SRAM_READ_BUFFER_STRONG = sg13g2_buf_8
# The routed clk tree is balanced to this spread of late register arrivals
# at the slow corner. At the midpoint of the edges, which sign-off and the
# specification's 0.25 ns measure, a spread of late arrivals of 0.269 ns
# read 0.257 ns, so this leaves about 0.02 ns in hand.
export CLOCK_BALANCE_SPREAD = 0.24
# Delay buffers keep their clock edges within CLOCK_BALANCE_SLEW at the
# slow corner. At 0.2 ns, the tree builder's aim, the worst register edge
# came to 147 ps at the typical corner, where sign-off allows 150 ps.
export CLOCK_BALANCE_BUFFERS = sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
export CLOCK_BALANCE_SLEW = 0.17
