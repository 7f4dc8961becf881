# DESIGN
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ECO_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS
# The open extraction of the final database, as sign-off reads it, with the capacitance scaled
# for each corner. The functional scenes take each file by corner, the shift scenes by name.
set handle [open $::env(ECO_SPEF)]
set text [read $handle]
close $handle
foreach {corner scale} $::env(ECO_CAPACITANCE_SCALE) {
  set spef_file($corner) $::env(ECO_DIR)/routed_$corner.spef
  set handle [open $spef_file($corner) w]
  puts -nonewline $handle [regsub -line {^\*C_UNIT .*$} $text "*C_UNIT $scale PF"]
  close $handle
  read_spef -name routed_$corner $spef_file($corner)
  set ::scene_spef($corner) routed_$corner
}
source $::env(FLOW_DIR)/modes.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef_file($corner)
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

proc ::report_scenes {label} {
  foreach scene [sta::scenes] {
    set name [get_name $scene]
    puts [format "ECO %s, %-10s setup %7.3f ns, hold %7.3f ns" $label $name [worst_slack -max -scene $name] [worst_slack -min -scene $name]]
  }
}

::report_scenes before

# REPAIR
# Repair goes by slack in both modes at every corner, so the same script serves a rebuilt
# chip. Cells that stand keep their places, and only the new and resized ones are legalized.
remove_fillers
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master([$inst getName]) [[$inst getMaster] getName]
}
global_route -start_incremental
if {$::env(ECO_CLOCK_TCL) ne ""} {
  source $::env(ECO_CLOCK_TCL)
}
# Slew, capacitance and fanout come first, since a routed net can break them where the placement
# estimate did not (run 44: scan_en at six clock gates' test pins, 3.31 ns against 2.507 ns).
repair_design
# Setup is repaired by sizing alone. On runs 70 and 71 buffering added 814 cells for one clock
# gate's enable at the later cell revision (0.141 to 0.162 ns by the repair's own count), which
# left the top over its utilization, while the flat check at that revision read better without
# them (run 75: +0.130 ns against +0.107 ns).
repair_timing -skip_buffering -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
set standing {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [info exists master($name)] && $master($name) eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend standing $inst
  }
}
detailed_placement
foreach inst $standing {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect

::report_scenes repaired

set_mode func
write_db $::env(ECO_OUT_DB)
write_sdc -no_timestamp $::env(ECO_OUT_SDC)
