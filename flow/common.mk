# Settings shared by both levels, read by the stock flow through each level's config.mk.
export FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
REPO_DIR := $(abspath $(FLOW_DIR)/..)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export SRAM = RM_IHPSG13_2P_256x32_c2_bm_bist

# KIT
export PLATFORM = ihp-sg13g2

# SYNTHESIS
export ADDITIONAL_LEFS += $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_SLOW_LIBS += $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS += $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS += $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_GDS += $(SRAM_DIR)/gds/$(SRAM).gds
export CORNERS = slow fast

include $(FLOW_DIR)/cells.mk
export DONT_USE_CELLS += $(PROJECT_DONT_USE)
export CLOCK_GATE_CELL

# The flow reads the functional constraints with scan_en left free, so that the shift paths are
# timed and repaired too.
export PLATFORM_TCL = $(FLOW_DIR)/scan_paths_free.tcl

# FLOORPLAN
# Tracks on the cells' own grid (0.48 um sites, 3.78 um rows of nine 0.42 um tracks).
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/post_floorplan.tcl
# The top keeps the synthesizer's buffers into placement: without them, its placement drew the east
# column's units out of their column in a trial (64% against 75%, run 84). The partition sets its own.
export REMOVE_ABC_BUFFERS = 0
export SKIP_REPORT_METRICS = 1

# MACRO PLACEMENT
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl

# PLACEMENT
# Untimed placement at the top: there the synthesizer's buffers stay until placement, and
# timing-driven placement would strip them first. The partition sets its own.
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
# Setup repair runs at placement, before and after legalization. Every repair keeps each cell's
# footprint: the kit's settings, which the flow reads after these, hold MATCH_CELL_FOOTPRINT at 1.
export POST_RESIZE_TCL = $(FLOW_DIR)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/detail_repair.tcl
export HOLD_SLACK_MARGIN = 0.1

# CLOCK TREE
# Repair after the tree runs in the hook, after the constraints are read again with the tree in
# place. The stock stage drops SDC_FILE, so the hook finds the constraints under a name of its own.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export LEVEL_SDC = $(SDC_FILE)
# The tree keeps 0.2 ns of skew at most, of the 0.7 ns that core_clk has across both levels. The
# fanout limit of 8 binds the tree too, so the sink clusters hold 8 at most.
export CTS_ARGS = -max_skew 0.2 -sink_clustering_size 8

# ROUTING
# Filler cells alone: the kit's decap cells break rule M1.b of its deck.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
