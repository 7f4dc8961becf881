include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# DESIGN
export DESIGN_NAME = demod
export LEVEL_BUILD ?= $(REPO_DIR)/build/flow/demod
export PLAN_DIR = $(LEVEL_BUILD)/plan
export PLAN_TCL = $(PLAN_DIR)/plan.tcl

# SYNTHESIS
export SYNTH_NETLIST_FILES = $(LEVEL_BUILD)/synth/demod.v
export SDC_FILE ?= $(REPO_DIR)/constraints/demod_func.sdc

# FLOORPLAN
# The outline, the macros' places and the pins' sides come from the generated plan.
-include $(PLAN_DIR)/plan.mk
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# MACRO PLACEMENT
export MACRO_PLACE_HALO = 20 20
export TAPCELL_TCL = $(FLOW_DIR)/cut_rows.tcl

# POWER GRID
export PDN_TCL = $(FLOW_DIR)/demod/pdn.tcl

# PLACEMENT
# The outline already holds utilization at 54%, so the placer may spread cells to 60%.
export PLACE_DENSITY = 0.60
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/sram_ties.tcl

# CLOCK TREE
# Repair after the tree times the shift mode beside the functional one.
export LEVEL_SHIFT_SDC = $(REPO_DIR)/constraints/demod_shift.sdc
# One buffer up: the flat check allows an SRAM clock pin 0.5 ns before the registers' mean, and
# four buffers up (run 80) put the pins 0.65 to 0.75 ns early. One, two and four buffers up left
# 231, 226 and 173 hold buffers, against 246 with none (run 82 trials).
export SRAM_CLOCK_LEVELS = 1

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/demod/port_buffers.tcl
