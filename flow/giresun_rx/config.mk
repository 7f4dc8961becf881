include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# DESIGN
export DESIGN_NAME = giresun_rx
export LEVEL_BUILD ?= $(REPO_DIR)/build/flow/giresun_rx
export PLAN_DIR = $(LEVEL_BUILD)/plan
export PLAN_TCL = $(PLAN_DIR)/plan.tcl
export PARTITION_VIEWS ?= $(REPO_DIR)/build/flow/demod/views

# SYNTHESIS
export SYNTH_NETLIST_FILES = $(LEVEL_BUILD)/synth/giresun_rx.v
export SDC_FILE ?= $(REPO_DIR)/constraints/giresun_rx_func.sdc
export ADDITIONAL_LEFS += $(PARTITION_VIEWS)/demod.lef
export ADDITIONAL_SLOW_LIBS += $(PARTITION_VIEWS)/demod_slow.lib
export ADDITIONAL_FAST_LIBS += $(PARTITION_VIEWS)/demod_fast.lib

# FLOORPLAN
# The pad ring, the outline, the macros' places and the regions come from the generated plan.
-include $(PLAN_DIR)/plan.mk
export FOOTPRINT_TCL = $(FLOW_DIR)/giresun_rx/pads.tcl
# TopMetal2 carries power alone. TopMetal1 is also free over the partitions, between their straps.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# MACRO PLACEMENT
export MACRO_PLACE_HALO = 20 20
export TAPCELL_TCL = $(FLOW_DIR)/cut_rows.tcl

# POWER GRID
export PDN_TCL = $(FLOW_DIR)/giresun_rx/pdn.tcl

# PLACEMENT
# Pads drive the ports, so the placer adds no port buffers.
export DONT_BUFFER_PORTS = 1
export PLACE_DENSITY = 0.58
# The pointer fences of the plan are made before the scan stitch's first placement.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/giresun_rx/pointer_fences.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/sram_ties.tcl
# Nets of 32 loads or more get fanout trees after the repair (flow/trees.tcl).
export FANOUT_TREE_LOADS = 32
export FANOUT_TREE_CELLS = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
# The repair of slew and capacitance keeps a fifth below the limits, because a drive-1 buffer
# that the global-route repair left on a FIFO data net came to 422 fF in sign-off's extraction,
# against the 300 fF limit.
export CAP_MARGIN = 20
export SLEW_MARGIN = 20

# CLOCK TREE
# A trunk of drive-16 buffers from the core_clk pad feeds eight taps in the columns and a buffer
# beside each partition's clock pin. The tree builder builds only the leaves below the taps and
# the trees behind the clock muxes, and the top's taps are then delayed to meet the partitions'
# registers, whose own insertion the tree builder can't see across a tap.
export PRE_CTS_TCL = $(FLOW_DIR)/giresun_rx/clock_trunk.tcl
export POST_CTS_TCL = $(FLOW_DIR)/giresun_rx/clock_balance.tcl
export CLOCK_TRUNK_CELL = sg13g2_buf_16
# The partition's views are written from its extraction at unit capacitance, while sign-off and
# the flat check take each corner's own, so the flat insertion from a partition's core_clk pin to
# the mean of its flip-flops exceeds the slow view's latest sink by this much (make
# partition-excess, mean of the four instances: 1.223 to 1.227 ns against 1.230 to 1.233 ns on
# the run 92 trial that took the partition's tree with its root buffer of drive 16, where
# 0.054 ns had held since the run 82 trial). The balance after the tree and the ECO's both add it
# to the view's insertion.
export PARTITION_CLOCK_EXCESS = -0.006
# Repair after the tree times the shift mode beside the functional one, since in shift the
# muxed trees hang below the core_clk tree.
export LEVEL_SHIFT_SDC = $(REPO_DIR)/constraints/giresun_rx_shift.sdc

# ROUTING
# The pins of the partitions and of the FIFOs' SRAMs get antenna diodes before global routing
# (flow/antennas.tcl).
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/antennas.tcl
export ANTENNA_BLOCKS = demod $(SRAM)
export ADDITIONAL_GDS += $(PARTITION_VIEWS)/../final/demod.gds
