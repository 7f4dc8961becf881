# Legalization moves cells in the narrow columns far enough to undo part of the repair on the
# global placement, so the repair runs once more on the legal placement.
source $::env(FLOW_DIR)/place_repair.tcl
if {[info exists ::env(FANOUT_TREE_LOADS)]} {
  source $::env(FLOW_DIR)/trees.tcl
}
detailed_placement
optimize_mirroring
estimate_parasitics -placement

# The supply pins of the cells that the hooks made join their nets, which the placed level's
# checks read.
global_connect
