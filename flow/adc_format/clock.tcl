source $::env(FLOW_DIR)/adc_format/common.tcl
read_db $::env(ECO_IN_DB)
source $::env(ECO_PATCH)
set block [ord::get_db_block]
set db [ord::get_db]
set ::eco_fanout_limit $::env(ECO_FANOUT_LIMIT)
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$::env(ECO_CLOCK_REACH) * $dbu}]

# A leaf net drives the clock pins of registers or latches, not of clock gates.
proc ::eco_is_leaf {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] in {CLK GATE_N} && [$inst findITerm Q] ne "NULL"} {
      return 1
    }
  }
  return 0
}

# The nearest net with room under the fanout limit, as {net distance}.
proc ::eco_nearest_room {nets point} {
  set nearest ""
  foreach net $nets {
    if {[::eco_loads $net] >= $::eco_fanout_limit} {
      continue
    }
    set distance [::eco_net_distance $net $point]
    if {$nearest eq "" || $distance < [lindex $nearest 1]} {
      set nearest [list $net $distance]
    }
  }
  return $nearest
}

proc ::eco_input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return ""
}

# NEW FLOPS
# Each goes on the nearest leaf of the clock that the patch gives it, if that leaf has room and
# lies within reach.
set homeless {}
foreach entry $::eco_clocks {
  lassign $entry name pin names
  set flop [$block findInst [::eco_name $name]]
  set leaves {}
  foreach net_name $names {
    set net [$block findNet [::eco_name $net_name]]
    if {[::eco_is_leaf $net]} {
      lappend leaves $net
    }
  }
  set nearest [::eco_nearest_room $leaves [::eco_center $flop]]
  if {$nearest eq "" || [lindex $nearest 1] > $reach} {
    lappend homeless [list $flop $pin $leaves]
    continue
  }
  set net [lindex $nearest 0]
  [$flop findITerm $pin] connect $net
  ::eco_note net [$net getName]
  puts "ECO clock: [$flop getName] on [$net getName], [expr {[lindex $nearest 1] / double($dbu)}] um away, [::eco_loads $net] sinks"
}

# LEAF BUFFER
# Flops with no leaf in reach share one new leaf buffer at their middle, a copy of the buffer of
# the nearest leaf, on the nearest net above the leaves that has room.
set added {}
if {[llength $homeless] >= $::eco_fanout_limit} {
  error "[llength $homeless] new flops have no leaf in reach, more than one new leaf can take"
}
if {[llength $homeless] > 0} {
  set x 0
  set y 0
  foreach entry $homeless {
    lassign [::eco_center [lindex $entry 0]] flop_x flop_y
    incr x $flop_x
    incr y $flop_y
  }
  set point [list [expr {$x / [llength $homeless]}] [expr {$y / [llength $homeless]}]]
  set parents {}
  set closest ""
  foreach leaf [lindex [lindex $homeless 0] 2] {
    set driver [[::eco_driver $leaf] getInst]
    lappend parents [::eco_input_net $driver]
    set distance [::eco_net_distance $leaf $point]
    if {$closest eq "" || $distance < [lindex $closest 1]} {
      set closest [list $driver $distance]
    }
  }
  set parent [lindex [::eco_nearest_room [lsort -unique $parents] $point] 0]
  if {$parent eq ""} {
    error "no net above the leaves has room for a new leaf buffer"
  }
  set model [lindex $closest 0]
  set buffer_name "$::env(ECO_PREFIX)_clock_leaf"
  set buffer [odb::dbInst_create $block [$model getMaster] $buffer_name]
  set leaf [odb::dbNet_create $block "${buffer_name}_clock"]
  $leaf setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $parent
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $leaf
    }
  }
  $buffer setLocation {*}$point
  $buffer setPlacementStatus PLACED
  lappend added $buffer_name
  ::eco_note net [$parent getName]
  ::eco_note net [$leaf getName]
  ::eco_note cell $buffer_name
  foreach entry $homeless {
    lassign $entry flop pin
    [$flop findITerm $pin] connect $leaf
    puts "ECO clock: [$flop getName] on the new leaf [$leaf getName]"
  }
  puts "ECO clock: leaf buffer $buffer_name ([[$model getMaster] getName]) added on [$parent getName]"
}

# LOCKUP LATCH
# The latch takes the clock of the flop that launches into it, or of the nearest leaf beside it
# under the same buffer where that leaf is full.
foreach inst [$block getInsts] {
  set gate [$inst findITerm GATE_N]
  if {$gate eq "NULL" || [$gate getNet] ne "NULL" || ![string match "scan_lockup_*" [$inst getName]]} {
    continue
  }
  set from [[::eco_driver [[$inst findITerm D] getNet]] getInst]
  set leaf [[$from findITerm CLK] getNet]
  set nets [list $leaf]
  foreach iterm [[::eco_input_net [[::eco_driver $leaf] getInst]] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [::eco_is_leaf [$output getNet]]} {
        lappend nets [$output getNet]
      }
    }
  }
  set nearest [::eco_nearest_room [lsort -unique $nets] [::eco_center $from]]
  if {$nearest eq ""} {
    error "no leaf beside $leaf has room for [$inst getName]"
  }
  $gate connect [lindex $nearest 0]
  ::eco_note net [[lindex $nearest 0] getName]
  puts "ECO clock: [$inst getName] on [[lindex $nearest 0] getName], [::eco_loads [lindex $nearest 0]] sinks"
}
global_connect
puts "ECO clock: [llength $added] leaf buffers added"

write_db $::env(ECO_OUT_DB)
::eco_write_changes $::env(ECO_CHANGES)
