source $::env(FLOW_DIR)/adc_format/common.tcl
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ECO_IN_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set changes [::eco_read_changes $::env(ECO_EARLIER_CHANGES)]

set new_cells {}
foreach name [dict get $changes cell] {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    lappend new_cells $inst
  }
}

# TARGETS
# A new cell aims at the mean of the cells that its data pins connect to. Scan, clock and reset
# pins don't count, nor the scan gate at a chain's end: the chain and the trees come to the cell.
set ::scan_gates [dict get $changes scan_gate]
proc ::eco_counts_for_place {iterm} {
  set pin [[$iterm getMTerm] getName]
  if {$pin in {SCD SCE CLK GATE_N RESET_B} || [[$iterm getInst] getName] in $::scan_gates} {
    return 0
  }
  set net [$iterm getNet]
  return [expr {$net ne "NULL" && [$net getSigType] eq "SIGNAL"}]
}

foreach inst $new_cells {
  set target([$inst getName]) [::eco_center $inst]
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $new_cells {
    set points {}
    foreach iterm [$inst getITerms] {
      if {![::eco_counts_for_place $iterm]} {
        continue
      }
      foreach other [[$iterm getNet] getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst || ![::eco_counts_for_place $other]} {
          continue
        }
        if {[info exists target([$other_inst getName])]} {
          lappend points $target([$other_inst getName])
        } else {
          lappend points [::eco_center $other_inst]
        }
      }
    }
    if {[llength $points] == 0} {
      continue
    }
    set x 0
    set y 0
    foreach point $points {
      incr x [lindex $point 0]
      incr y [lindex $point 1]
    }
    set target([$inst getName]) [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
}

# A tap buffer stays beside the driver of the start net that it takes from.
foreach name [dict get $changes tap] {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set target($name) [::eco_center [[::eco_driver [$iterm getNet]] getInst]]
    }
  }
}

foreach inst $new_cells {
  lassign $target([$inst getName]) x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
}

# ELECTRICAL REPAIR
# Slew, capacitance and fanout are repaired on the nets that new cells drive, and nowhere else:
# every other net and every start cell is held. The scan path to and from the new flops crosses
# the die twice and the swap's select drives sixteen muxes.
set driven {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend driven [$iterm getNet]
    }
  }
}
set held_cells {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] < 0 && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {[lsearch -exact $driven $net] < 0 && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
estimate_parasitics -placement
repair_design
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend new_cells $inst
    set target([$inst getName]) [::eco_center $inst]
    ::eco_note cell [$inst getName]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        ::eco_note net [[$iterm getNet] getName]
      }
    }
    puts "ECO repair: [$inst getName] ([[$inst getMaster] getName]) added"
  }
}
foreach inst $held_cells {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

# FREE SITES
# Sites held only by filler cells are free, except inside a region, which belongs to its own
# group's cells. Each row keeps its runs of free sites, west to east.
set rows [dict create]
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  dict set rows $row_y [list $row_x [$row getOrient] [[$row getSite] getWidth]]
}
set regions {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend regions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set fillers [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} {
    continue
  }
  set box [$inst getBBox]
  set inside 0
  foreach region $regions {
    lassign $region x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      set inside 1
    }
  }
  if {!$inside} {
    dict lappend fillers [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}
set runs [dict create]
dict for {row_y row_fillers} $fillers {
  set row_runs {}
  set current ""
  foreach filler [lsort -integer -index 0 $row_fillers] {
    lassign $filler x0 x1 inst
    if {$current ne "" && [lindex $current 1] == $x0} {
      lset current 1 $x1
      lset current 2 [concat [lindex $current 2] [list $inst]]
    } else {
      if {$current ne ""} {
        lappend row_runs $current
      }
      set current [list $x0 $x1 [list $inst]]
    }
  }
  lappend row_runs $current
  dict set runs $row_y $row_runs
}

# LEGALIZATION
# The widest cells go first, each to the free sites nearest its target, in its row's orientation.
set order {}
foreach inst $new_cells {
  lappend order [list $inst [[$inst getMaster] getWidth]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set displaced {}
set placed {}
foreach entry [lsort -integer -decreasing -index 1 $order] {
  lassign $entry inst width
  lassign $target([$inst getName]) target_x target_y
  set target_x [expr {$target_x - $width / 2}]
  set best ""
  dict for {row_y row_runs} $runs {
    set dy [expr {abs($row_y + $row_height / 2 - $target_y)}]
    if {$best ne "" && $dy >= [lindex $best 0]} {
      continue
    }
    lassign [dict get $rows $row_y] row_x orient site
    set index 0
    foreach run $row_runs {
      lassign $run x0 x1
      if {$x1 - $x0 >= $width} {
        set x [expr {min(max($target_x, $x0), $x1 - $width)}]
        set x [expr {$row_x + (($x - $row_x) / $site) * $site}]
        if {$x < $x0} {
          incr x $site
        }
        if {$x + $width <= $x1} {
          set cost [expr {abs($x - $target_x) + $dy}]
          if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $row_y $index $x $orient]
          }
        }
      }
      incr index
    }
  }
  if {$best eq ""} {
    error "no free sites for [$inst getName]"
  }
  lassign $best cost row_y index x orient
  set row_runs [dict get $runs $row_y]
  lassign [lindex $row_runs $index] x0 x1 run_fillers
  set kept_left {}
  set kept_right {}
  foreach filler $run_fillers {
    set box [$filler getBBox]
    if {[$box xMax] <= $x} {
      lappend kept_left $filler
    } elseif {[$box xMin] >= $x + $width} {
      lappend kept_right $filler
    } else {
      lappend displaced [list $filler [$box xMin] [$box xMax] $row_y]
    }
  }
  set row_runs [lreplace $row_runs $index $index]
  if {$x > $x0} {
    set row_runs [linsert $row_runs $index [list $x0 $x $kept_left]]
    incr index
  }
  if {$x + $width < $x1} {
    set row_runs [linsert $row_runs $index [list [expr {$x + $width}] $x1 $kept_right]]
  }
  dict set runs $row_y $row_runs
  $inst setOrient $orient
  $inst setLocation $x $row_y
  $inst setPlacementStatus PLACED
  lappend placed [list $inst $x $row_y]
  puts [format "ECO place: %-48s %7.2f %8.2f, %6.2f um from its target" [$inst getName] \
    [expr {$x / double($dbu)}] [expr {$row_y / double($dbu)}] [expr {$cost / double($dbu)}]]
}

# FILLERS
# Fillers under a new cell go; the sites that they held beside it get new fillers.
set fill_masters {}
foreach name $::env(FILL_CELLS) {
  lappend fill_masters [$db findMaster $name]
}
set fill_masters [lsort -command {apply {{a b} {expr {[$b getWidth] - [$a getWidth]}}}} $fill_masters]
set fill_count 0
foreach entry $displaced {
  lassign $entry filler x0 x1 row_y
  set orient [$filler getOrient]
  ::eco_note removed [$filler getName] [[$filler getMaster] getName]
  puts "ECO place: filler [$filler getName] displaced"
  odb::dbInst_destroy $filler
  set gaps [list [list $x0 $x1]]
  foreach item $placed {
    lassign $item inst x y
    if {$y != $row_y} {
      continue
    }
    set cell_end [expr {$x + [[$inst getMaster] getWidth]}]
    set next_gaps {}
    foreach gap $gaps {
      lassign $gap g0 g1
      if {$cell_end <= $g0 || $x >= $g1} {
        lappend next_gaps $gap
        continue
      }
      if {$x > $g0} {
        lappend next_gaps [list $g0 $x]
      }
      if {$cell_end < $g1} {
        lappend next_gaps [list $cell_end $g1]
      }
    }
    set gaps $next_gaps
  }
  foreach gap $gaps {
    lassign $gap g0 g1
    while {$g0 < $g1} {
      foreach master $fill_masters {
        if {[$master getWidth] <= $g1 - $g0} {
          break
        }
      }
      set fill [odb::dbInst_create $block $master "$::env(ECO_PREFIX)_fill_$fill_count"]
      $fill setOrient $orient
      $fill setLocation $g0 $row_y
      $fill setPlacementStatus PLACED
      ::eco_note filler [$fill getName]
      incr fill_count
      incr g0 [$master getWidth]
    }
  }
}
global_connect

# CHECK
# The detailed placer sees every start cell locked, so only new cells could move, and only if
# the placement above were illegal.
set start_cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend start_cells $inst
  }
}
detailed_placement
foreach inst $start_cells {
  $inst setPlacementStatus PLACED
}
foreach item $placed {
  lassign $item inst x y
  lassign [$inst getLocation] now_x now_y
  if {$now_x != $x || $now_y != $y} {
    puts "ECO place: [$inst getName] moved by the detailed placer to [expr {$now_x / double($dbu)}] [expr {$now_y / double($dbu)}]"
  }
}
check_placement -verbose
puts "ECO place: [llength $placed] cells placed, [llength $displaced] fillers displaced, $fill_count new fillers"

write_db $::env(ECO_OUT_DB)
::eco_write_changes $::env(ECO_CHANGES)
