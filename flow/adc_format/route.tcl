source $::env(FLOW_DIR)/adc_format/common.tcl
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ECO_IN_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
set ::scan_paths_free 0
read_sdc $::env(LEVEL_SDC)
set block [ord::get_db_block]
set changes [::eco_read_changes $::env(ECO_EARLIER_CHANGES)]
source $::env(FASTROUTE_TCL)

# NETS TO ROUTE
# Every net whose pins changed in an earlier step: those of the new cells, those that lost a pin
# to the patch or the sweep, and the leaves and chains that gained one.
set nets {}
foreach name [dict get $changes net] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    lappend nets $net
  }
}
foreach name [dict get $changes cell] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
      lappend nets [$iterm getNet]
    }
  }
}
set nets [lsort -unique $nets]

# ROUTING
global_route -start_incremental
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
puts "ECO route: [llength $nets] nets routed again"

# ANTENNAS
# Diodes where the new wires break the antenna rule, and the router once more for them.
set violations [check_antennas]
for {set round 0} {$violations > 0 && $round < $::env(ECO_ANTENNA_ROUNDS)} {incr round} {
  repair_antennas $::env(ANTENNA_CELL)
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
  set violations [check_antennas]
}
puts "ECO route: $violations antenna violations"
global_connect

write_db $::env(ECO_OUT_DB)
write_sdc -no_timestamp $::env(ECO_OUT_SDC)
foreach net $nets {
  ::eco_note net [$net getName]
}
::eco_write_changes $::env(ECO_CHANGES)
