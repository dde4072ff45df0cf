# Flow settings for palila_nmpc on IHP SG13G2, read by OpenROAD-flow-scripts

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM = RM_IHPSG13_1P_256x32_c2_bm_bist

# Design
export DESIGN_NAME = palila_nmpc
export DESIGN_NICKNAME = palila_nmpc
export PLATFORM = ihp-sg13g2
export SDC_FILE = $(PROJECT_DIR)/constraints/implement.sdc
export IMPLEMENT_SDC = $(PROJECT_DIR)/constraints/implement.sdc
export NUM_CORES ?= 8

# Libraries and corners
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                   $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export DONT_USE_CELLS += sg13g2_IOPad*

# Floorplan
# The outline and the settings that follow from it stand in one file a slot:
# release (releases 1.0 to 1.2) or compact (the derivative's smaller slot).
export OUTLINE ?= release
include $(PROJECT_DIR)/flow/outline_$(OUTLINE).mk
export MAKE_TRACKS = $(PROJECT_DIR)/flow/tracks.tcl
export FASTROUTE_TCL = $(PROJECT_DIR)/flow/routing_layers.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/floorplan.tcl
export TAPCELL_TCL = $(PROJECT_DIR)/flow/rows.tcl
export MACRO_PLACE_HALO = 40 40
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl

# Placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/placement_guides.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/after_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/bound_spares.tcl
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1
# Spare cells: release (beside the projection stage and the flag register) or
# grid (die-wide clusters and the revision-B group, for a metal-only revision B)
export SPARE_PROVISION ?= grid

# Clock tree
# Leaves of six sinks keep the clock slew at a gated leaf under 150 ps.
export CTS_CLUSTER_SIZE = 6
export CTS_CLUSTER_DIAMETER = 60
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/clock_tree.tcl
export HOLD_SLACK_MARGIN = 0.1
# The timing ECO on the routed layout times it on sign-off's extraction and
# repairs the last paths there, so the repair on estimates only keeps a margin
# for the wires that the router adds.
export SETUP_SLACK_MARGIN = 0.1

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/wire_rc.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Finishing
# Decap cells placed this late break the Metal1 spacing rule, so only fill is used.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export SKIP_REPORT_METRICS = 1
