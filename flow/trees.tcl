# FANOUT TREES
# The repair buffers a net of many loads as chains along the rows, each buffer driving the next
# and up to seven loads, and such chains held 15 to 20% more buffers than the kit's fanout limit
# of 8 needs (run 86). Here each net of FANOUT_TREE_LOADS loads or more, with the repair's
# buffers and inverters behind it, gets a tree instead: the loads are cut in two along the longer
# side of their box, always at a multiple of 8, so that each buffer of the lowest level drives 8
# loads that lie together and each level above drives 8 buffers of the one below. Loads that the
# old buffering fed inverted hang below one inverter. Later repairs may still change a tree where
# a path or a limit needs it.
set block [ord::get_db_block]
set ::tree_block $block
set ::tree_level_cells $::env(FANOUT_TREE_CELLS)
set min_loads $::env(FANOUT_TREE_LOADS)
set invert_master [[ord::get_db] findMaster sg13g2_inv_4]

proc ::tree_split {points} {
  set count [llength $points]
  if {$count <= 8} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  set left [expr {8 * max(1, round($count / 16.0))}]
  if {$left >= $count} {
    set left [expr {$count - 1}]
  }
  return [concat [::tree_split [lrange $sorted 0 [expr {$left - 1}]]] \
                 [::tree_split [lrange $sorted $left end]]]
}

# A buffer or inverter that no one holds and that is no port's own.
proc ::tree_repeater {inst} {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
    return 0
  }
  return [expr {![$inst isDoNotTouch] && ![regexp {^(input|output)[0-9]+$} [$inst getName]]}]
}

proc ::tree_pin {inst output} {
  foreach iterm [$inst getITerms] {
    if {$output ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
      return $iterm
    }
  }
}

proc ::tree_center {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

proc ::tree_build {net loads tag} {
  set points {}
  foreach iterm $loads {
    lappend points [concat [::tree_center [list $iterm]] [list $iterm]]
  }
  set level 0
  while {[llength $points] > 8} {
    set cell [lindex $::tree_level_cells [expr {min($level, [llength $::tree_level_cells] - 1)}]]
    set master [[ord::get_db] findMaster $cell]
    set next {}
    set index 0
    foreach group [::tree_split $points] {
      lassign [::tree_center [lmap point $group {lindex $point 2}]] x y
      set name "tree_${tag}_${level}_${index}"
      set buffer [odb::dbInst_create $::tree_block $master $name]
      set out [odb::dbNet_create $::tree_block ${name}_net]
      $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
      $buffer setPlacementStatus PLACED
      [::tree_pin $buffer 1] connect $out
      foreach point $group {
        set iterm [lindex $point 2]
        $iterm disconnect
        $iterm connect $out
      }
      lappend next [list $x $y [::tree_pin $buffer 0]]
      lappend ::tree_cells $buffer
      incr index
    }
    set points $next
    incr level
  }
  foreach point $points {
    set iterm [lindex $point 2]
    $iterm disconnect
    $iterm connect $net
  }
}

# The roots are the nets that no repeater drives. Their names are taken first, since the
# repeaters' nets go while the trees are built.
set roots {}
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type eq "CLOCK" || $type eq "POWER" || $type eq "GROUND" || [$net isSpecial]} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![::tree_repeater $driver]} {
    lappend roots [$net getName]
  }
}

set built 0
set removed 0
set added 0
foreach root $roots {
  set net [$block findNet $root]
  if {$net eq "NULL"} {
    continue
  }

  # Loads behind the repeaters, by polarity. A net whose repeaters feed a port or a clock pin
  # keeps its buffering.
  set loads(0) {}
  set loads(1) {}
  set repeaters {}
  set refused [expr {[llength [$net getBTerms]] > 1}]
  set stack [list [list $net 0]]
  while {[llength $stack] > 0} {
    lassign [lindex $stack end] current inverted
    set stack [lrange $stack 0 end-1]
    if {$current ne $net && [llength [$current getBTerms]] > 0} {
      set refused 1
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[::tree_repeater $load]} {
        lappend repeaters $load
        set flips [string match sg13g2_inv_* [[$load getMaster] getName]]
        lappend stack [list [[::tree_pin $load 1] getNet] [expr {$inverted ^ $flips}]]
      } else {
        lappend loads($inverted) $iterm
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
          set refused 1
        }
      }
    }
  }
  if {$refused || [llength $loads(0)] + [llength $loads(1)] < $min_loads} {
    continue
  }

  # Held loads (the clock gates' test enables) are let go while their pins move.
  set held {}
  foreach iterm [concat $loads(0) $loads(1)] {
    set load [$iterm getInst]
    if {[$load isDoNotTouch]} {
      lappend held $load
      $load setDoNotTouch 0
    }
  }
  foreach repeater $repeaters {
    set out [[::tree_pin $repeater 1] getNet]
    odb::dbInst_destroy $repeater
    odb::dbNet_destroy $out
  }
  incr removed [llength $repeaters]

  set ::tree_cells {}
  if {[llength $loads(1)] > 0} {
    set name "tree_${built}_invert"
    set inverter [odb::dbInst_create $block $invert_master $name]
    set inverted [odb::dbNet_create $block ${name}_net]
    lassign [::tree_center $loads(1)] x y
    $inverter setLocation $x $y
    $inverter setPlacementStatus PLACED
    [::tree_pin $inverter 1] connect $inverted
    lappend ::tree_cells $inverter
    ::tree_build $inverted $loads(1) ${built}_inverted
    lappend loads(0) [::tree_pin $inverter 0]
  }
  ::tree_build $net $loads(0) ${built}
  foreach load $held {
    $load setDoNotTouch 1
  }
  incr added [llength $::tree_cells]
  incr built
}
puts "Fanout trees: $built nets of $min_loads loads or more, $added cells in place of $removed"
