source $::env(PLAN_TCL)
source $::env(FLOW_DIR)/scan_common.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# ROWS
# The floorplan snaps the core to a grid of rows that starts at the die's origin. A plan's core
# may start between two rows of that grid (the partition's, 1.68 um above its die's south edge,
# on a routing track), so the rows are made again on the plan's core, of the same site and in the
# same order of orientations.
set dbu [$block getDbUnitsPerMicron]
lassign [lmap value $::env(CORE_AREA) {expr {round($value * $dbu)}}] core_lx core_ly core_ux core_uy
set rows [lsort -command {apply {{a b} {expr {[lindex [$a getOrigin] 1] - [lindex [$b getOrigin] 1]}}}} \
  [$block getRows]]
set first [lindex $rows 0]
if {[lindex [$first getOrigin] 1] != $core_ly} {
  set site [$first getSite]
  set site_width [$site getWidth]
  set site_height [$site getHeight]
  set orientations [list [$first getOrient] [[lindex $rows 1] getOrient]]
  set row_count [expr {($core_uy - $core_ly) / $site_height}]
  set site_count [expr {($core_ux - $core_lx) / $site_width}]
  foreach row $rows {
    odb::dbRow_destroy $row
  }
  for {set index 0} {$index < $row_count} {incr index} {
    odb::dbRow_create $block ROW_$index $site $core_lx [expr {$core_ly + $index * $site_height}] \
      [lindex $orientations [expr {$index % 2}]] HORIZONTAL $site_count $site_width
  }
  set core [odb::Rect]
  $core init $core_lx $core_ly $core_ux [expr {$core_ly + $row_count * $site_height}]
  $block setCoreArea $core
  puts "Rows: $row_count rows of $site_count sites made again from ([expr {double($core_lx) / $dbu}],\
    [expr {double($core_ly) / $dbu}]) um"
}

# CLOCK GATES
# Instantiated clock gates stay as written; repair must not size, move or remove them.
foreach inst [$block getInsts] {
  if {[string match $::env(CLOCK_GATE_CELL) [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}

# PINS
# Each group gets a stretch of its edge in proportion to its pin count, north to south in order.
if {[llength $::plan_pins] > 0} {
  foreach side $::plan_pins {
    lassign $side edge from to layer groups
    set total 0
    foreach group $groups {
      incr total [expr {[llength $group] + 4}]
    }
    set step [expr {($to - $from) / double($total)}]
    set top $to
    foreach group $groups {
      set bottom [expr {$top - ([llength $group] + 4) * $step}]
      set lo [format %.2f [expr {$bottom + 2 * $step}]]
      set hi [format %.2f [expr {$top - 2 * $step}]]
      set_io_pin_constraint -region $edge:$lo-$hi -pin_names $group -group -order
      set top $bottom
    }
  }
  place_pins -hor_layers [lindex $::plan_pin_layers 0] -ver_layers [lindex $::plan_pin_layers 1]
}

# SCAN SWAP
# Before the grid is built: every plain flop that may shift becomes its scan twin, with its scan
# enable on the scan_en tree and its scan input left open until the stitch.
set scan_enable [::scan_core_net scan_en]
set excluded [::scan_excluded_registers $::plan_scan_exclude]
set swapped 0
set kept_off 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {![dict exists $::plan_scan_swap [$master getName]]} {
    if {[$inst findITerm SCE] ne "NULL" && [::scan_is_register $master] && ![dict exists $excluded $name]} {
      foreach pin {SCE SCD} {
        [$inst findITerm $pin] disconnect
      }
      [$inst findITerm SCE] connect $scan_enable
    }
    continue
  }
  if {[dict exists $excluded $name]} {
    incr kept_off
    continue
  }
  set links {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend links [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster [dict get $::plan_scan_swap [$master getName]]] $name]
  foreach {pin net} $links {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable
  incr swapped
}
puts "Scan swap: $swapped flops swapped, $kept_off kept off the chains"
dict for {name reason} $excluded {
  puts "  off chain ($reason): $name"
}
