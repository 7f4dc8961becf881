# POINTER FENCES
# Before the first placement, each pointer fence of the plan (floorplan.toml, POINTER FENCES) holds
# a FIFO's pointer logic in the east column beside its partition. Its members are the FIFO's cells
# but for its SRAM and the cells named free, and then every cell without a unit's name that feeds
# members and nothing else but the FIFO's SRAM. Without that logic the fence would hold the clock
# gates apart from their enables. The fence takes whole rows of the column beside the partition,
# counted from the partition's named end, enough for the members' area at the fence's density,
# and skips the rows that must stay open to cells of no group: those of the clock trunk's buffers
# (clock_trunk.tcl, placed after this), of the partitions' pins on the column's side, and of
# other regions.
source $::env(PLAN_TCL)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core [$block getCoreArea]

if {![info exists ::plan_pointer_fences]} {
  return
}
foreach region $::plan_regions {
  lassign $region name box
  set region_box($name) $box
}
lassign $region_box(east_column) column_x0 column_y0 column_x1 column_y1
set x0 [expr {round($column_x0 * $dbu)}]
set x1 [expr {round($column_x1 * $dbu)}]

# Rows kept open, as spans of y in database units.
set open {}
# The trunk's buffers in the column, at the places that clock_trunk.tcl gives them: the run down
# from the north band in thirds to the middle, the branches at a quarter and three quarters, and
# the taps an eighth either side of each branch.
lassign $region_box(north_band) band_x0 band_y0
set trunk_y [expr {$band_y0 + 8.0}]
set height [expr {$column_y1 - $column_y0}]
set middle [expr {$column_y0 + $height / 2.0}]
set trunk_rows [list [expr {$trunk_y - ($trunk_y - $middle) / 3.0}] [expr {$trunk_y - ($trunk_y - $middle) * 2 / 3.0}] $middle]
foreach quarter {0.75 0.25} {
  foreach eighth {0 0.125 -0.125} {
    lappend trunk_rows [expr {$column_y0 + $height * ($quarter + $eighth)}]
  }
}
foreach y $trunk_rows {
  lappend open [list [expr {round(($y - 10.0) * $dbu)}] [expr {round(($y + 10.0) * $dbu)}]]
}
# The partitions' pins on their east edges, with 15 um either side.
set partition_master [[$block findInst [lindex $::plan_pointer_fences 0 2]] getMaster]
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $partition_master} {
    continue
  }
  set box [$inst getBBox]
  set low ""
  set high ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin xMax] != [$box xMax]} {
      continue
    }
    set low [expr {$low eq "" ? [$pin yMin] : min($low, [$pin yMin])}]
    set high [expr {$high eq "" ? [$pin yMax] : max($high, [$pin yMax])}]
  }
  if {$low ne ""} {
    lappend open [list [expr {$low - round(15.0 * $dbu)}] [expr {$high + round(15.0 * $dbu)}]]
  }
}
# Other regions that reach into the column, such as a clock mux's, with a row either side.
foreach region [$block getRegions] {
  foreach other [$region getBoundaries] {
    if {[$other xMin] < $x1 && [$other xMax] > $x0} {
      lappend open [list [expr {[$other yMin] - $row_height}] [expr {[$other yMax] + $row_height}]]
    }
  }
}

foreach fence $::plan_pointer_fences {
  lassign $fence name unit partition from density free
  set sram [$block findInst "$unit.u_sram.u_macro"]
  if {$sram eq "NULL"} {
    error "pointer fence $name: no SRAM $unit.u_sram.u_macro"
  }
  # MEMBERS
  set prefix "$unit."
  array unset member
  set members {}
  foreach inst [$block getInsts] {
    set inst_name [string map {\\ {}} [$inst getName]]
    if {[string first $prefix $inst_name] != 0 || [[$inst getMaster] isBlock]} {
      continue
    }
    set leaf [lindex [split [string range $inst_name [string length $prefix] end] ".\[$"] 0]
    if {$leaf in $free} {
      continue
    }
    set member([$inst getId]) 1
    lappend members $inst
  }
  set named [llength $members]
  if {$named == 0} {
    error "pointer fence $name: no cell of $unit"
  }
  set grown 1
  while {$grown} {
    set grown 0
    foreach inst [$block getInsts] {
      if {[info exists member([$inst getId])] || [string first . [$inst getName]] >= 0 ||
          [[$inst getMaster] isBlock] || [[$inst getMaster] isPad]} {
        continue
      }
      set loads 0
      set inside 0
      set outside 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
          continue
        }
        if {[llength [$net getBTerms]] > 0} {
          set outside 1
        }
        foreach load [$net getITerms] {
          if {![$load isInputSignal]} {
            continue
          }
          incr loads
          set other [$load getInst]
          if {[info exists member([$other getId])]} {
            incr inside
          } elseif {$other ne $sram} {
            set outside 1
          }
        }
      }
      if {!$outside && $inside > 0} {
        set member([$inst getId]) 1
        lappend members $inst
        set grown 1
      }
    }
  }
  set area 0.0
  foreach inst $members {
    set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
  }

  # ROWS
  set need [expr {$area / $density / ($x1 - $x0)}]
  set partition_box [[$block findInst $partition] getBBox]
  set first_row [expr {([$partition_box yMin] - [$core yMin] + $row_height - 1) / $row_height}]
  set last_row [expr {([$partition_box yMax] - [$core yMin]) / $row_height}]
  if {$from eq "north"} {
    set y [expr {[$core yMin] + $last_row * $row_height}]
    set step [expr {-$row_height}]
  } else {
    set y [expr {[$core yMin] + $first_row * $row_height}]
    set step $row_height
  }
  # Where the free rows beside the partition run out first, the fence takes them all, as long as
  # its members then fill them no denser than the top places its cells (PLACE_DENSITY).
  set rows {}
  set taken 0
  while {$taken * $row_height < $need} {
    set next [expr {$y + $step}]
    if {$next < [$partition_box yMin] || $next > [$partition_box yMax]} {
      set filled [expr {$taken ? $area / ($taken * $row_height * double($x1 - $x0)) : 1.0}]
      if {$filled > $::env(PLACE_DENSITY)} {
        error "pointer fence $name: the column beside $partition has no room for [format %.0f [expr {$area / $dbu / $dbu}]] um2"
      }
      set density $filled
      break
    }
    set low [expr {min($y, $next)}]
    set high [expr {max($y, $next)}]
    set blocked 0
    foreach span $open {
      if {[lindex $span 0] < $high && [lindex $span 1] > $low} {
        set blocked 1
      }
    }
    if {!$blocked} {
      lappend rows [list $low $high]
      incr taken
    }
    set y $next
  }
  set boxes {}
  foreach span [lsort -integer -index 0 $rows] {
    if {[llength $boxes] && [lindex $boxes end 1] == [lindex $span 0]} {
      lset boxes end 1 [lindex $span 1]
    } else {
      lappend boxes $span
    }
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    odb::dbBox_create $region $x0 [lindex $box 0] $x1 [lindex $box 1]
    lappend open $box
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "Pointer fence %s: %d cells (%d named, %d feeding only them), %.0f um2 at %.3f in %d rows" \
    $name [llength $members] $named [expr {[llength $members] - $named}] [expr {$area / $dbu / $dbu}] $density $taken]
  foreach box $boxes {
    puts [format "  rows %.2f to %.2f um" [expr {double([lindex $box 0]) / $dbu}] [expr {double([lindex $box 1]) / $dbu}]]
  }
}
