source $::env(PLAN_TCL)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MACROS
# Each macro of the plan is found by name, placed, locked, and ringed by its halo as a placement
# blockage, so that the macro placer that follows finds nothing left to place.
foreach macro $::plan_macros {
  lassign $macro name x y orientation halo
  lassign $halo halo_x halo_y
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
    error "the plan names $name, which is no macro of this level"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus LOCKED
  set box [$inst getBBox]
  set margin_x [expr {round($halo_x * $dbu)}]
  set margin_y [expr {round($halo_y * $dbu)}]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - $margin_x}] [expr {[$box yMin] - $margin_y}] \
    [expr {[$box xMax] + $margin_x}] [expr {[$box yMax] + $margin_y}]
  puts "Placed [format %-40s $name] at ($x, $y) $orientation, halo $halo_x x $halo_y um"
}

set unplaced {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {
    lappend unplaced [$inst getName]
  }
}
if {[llength $unplaced] > 0} {
  error "macros without a place in the plan: $unplaced"
}

# FENCES
# The bands' units are fenced into their bands, since their buses would draw them into the west
# column. The columns stay open, so that the top's glue logic and repair buffers keep rows there.
# Brackets in the patterns are bus indexes, not character sets.
proc ::matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match [string map {[ \\[ ] \\]} $pattern] $name]} {
      return 1
    }
  }
  return 0
}

foreach region $::plan_regions {
  lassign $region name box patterns fence excluded
  if {!$fence} {
    continue
  }
  lassign $box x0 y0 x1 y1
  set area [odb::dbRegion_create $block $name]
  $area setRegionType INCLUSIVE
  odb::dbBox_create $area [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $area $name]
  set members 0
  foreach inst [$block getInsts] {
    set inst_name [string map {\\ {}} [$inst getName]]
    if {[::matches_any $inst_name $patterns] && ![::matches_any $inst_name $excluded]} {
      $group addInst $inst
      incr members
    }
  }
  puts "Fence [format %-12s $name] ($x0 $y0) ($x1 $y1): $members cells"
}

# CLOCK MUXES
# A clock mux outside a fence is held in a small region at the core's edge beside the pad of its
# own clock. The global placer sees no clock net, so it placed the mux by its select and test
# inputs alone: once the host_clk mux landed 1.6 mm west of its pad, its tree then crossed the
# die back to the east column, and the shift target that the host tree sets rose by 0.29 ns.
set mux_side [expr {round(20.0 * $dbu)}]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {![string match *_clock_mux.u_cell [$inst getName]] || [$inst getGroup] ne "NULL"} {
    continue
  }
  set pad ""
  foreach iterm [[[$inst findITerm A0] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isPad]} {
      set pad [$iterm getInst]
    }
  }
  if {$pad eq ""} {
    error "no pad drives the clock input of [$inst getName]"
  }
  set box [$pad getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x0 [expr {min(max($x - $mux_side / 2, [$core xMin]), [$core xMax] - $mux_side)}]
  set y0 [expr {min(max($y - $mux_side / 2, [$core yMin]), [$core yMax] - $mux_side)}]
  foreach blockage [$block getBlockages] {
    set other [$blockage getBBox]
    if {[$other xMin] < $x0 + $mux_side && [$other xMax] > $x0 && [$other yMin] < $y0 + $mux_side && [$other yMax] > $y0} {
      error "the region of [$inst getName] beside [$pad getName] meets a macro's halo"
    }
  }
  set name "[string map {. _} [$inst getName]]_region"
  set area [odb::dbRegion_create $block $name]
  $area setRegionType INCLUSIVE
  odb::dbBox_create $area $x0 $y0 [expr {$x0 + $mux_side}] [expr {$y0 + $mux_side}]
  [odb::dbGroup_create $area $name] addInst $inst
  puts [format "Clock mux %-24s held beside %s at (%.1f %.1f)" [$inst getName] [$pad getName] \
    [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}]]
}

# OPEN ROWS
# The rows that a band's fence leaves under the band's SRAMs are for ties, tree and repair
# buffers. A soft blockage keeps the global placer's logic out of them, and legalization and the
# repairs may still use them.
foreach box $::plan_open_rows {
  lassign $box x0 y0 x1 y1
  set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  $blockage setSoft
  puts "Soft blockage ($x0 $y0) ($x1 $y1)"
}
