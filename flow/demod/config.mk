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
# The synthesizer's buffers, chosen before the cells had places, go before placement; the repairs
# on the placement buffer anew where the wires need it (127 placed cells fewer, run 84 trials).
export REMOVE_ABC_BUFFERS = 1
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
# Cells packed to 80% of the rows where they stand, and placed by timing, keep the nets short: at
# 60% and untimed the repairs put 2,250 buffers on the placement, about 770 over the fanout limit's
# minimum: the trees of the reset and the scan enable, repeaters on long wires, the port buffers.
# Here the placed partition has 490 cells fewer with the other changes of run 84. Global routing still
# ends with one track of overflow, and the routed partition fills 53.2% (run 84 trials). The
# synthesizer's buffers are gone before this placement, so timing-driven placement strips none.
export PLACE_DENSITY = 0.80
export GPL_TIMING_DRIVEN = 1
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/sram_ties.tcl
# Up to 8 SRAM pins of one value within 200 um share a tie (67 ties for the 522 pins, against 86
# within 40 um); a tie's 300 fF limit holds 8 pins and 200 um of wire with room to spare.
export SRAM_TIE_SPAN_UM = 200
# Nets of 64 loads or more get fanout trees after the repair (flow/trees.tcl): the resets, the scan
# enable and the words written into the CCK buffer.
export FANOUT_TREE_LOADS = 64
export FANOUT_TREE_CELLS = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16

# CLOCK TREE
# Repair after the tree times the shift mode beside the functional one.
export LEVEL_SHIFT_SDC = $(REPO_DIR)/constraints/demod_shift.sdc
# A root buffer, where the tree takes one, drives the first branches, which may stand 0.5 mm
# apart, so it is the strongest buffer of the tree's family: on one placement a root of drive 4
# left the tree at 1.28 to 1.47 ns and one of drive 16 at 1.07 to 1.32 ns (run 92 trials).
export CTS_ARGS = -max_skew 0.2 -sink_clustering_size 8 -root_buf sg13g2_buf_16
# One buffer up: the flat check allows an SRAM clock pin 0.5 ns before the registers' mean, and
# four buffers up (run 80) put the pins 0.65 to 0.75 ns early. One, two and four buffers up left
# 231, 226 and 173 hold buffers, against 246 with none (run 82 trials).
export SRAM_CLOCK_LEVELS = 1

# ROUTING
# The ports' buffers are held, and the SRAMs' pins get antenna diodes (flow/antennas.tcl), before
# global routing.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/demod/port_buffers.tcl
export ANTENNA_BLOCKS = $(SRAM)
