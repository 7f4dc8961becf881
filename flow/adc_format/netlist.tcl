source $::env(PLAN_TCL)
source $::env(FLOW_DIR)/adc_format/common.tcl
::eco_read_timing $::env(ECO_IN_DB) $::env(ECO_START_SPEF) start
source $::env(ECO_PATCH)
set block [ord::get_db_block]
set db [ord::get_db]
set ::eco_fanout_limit $::env(ECO_FANOUT_LIMIT)

# SLACK OF THE TAPPED NETS
# Taken before any edit: the worst setup slack over every scene through the driver of each start
# net that the patch may load.
set tapped_slack [dict create]
foreach entry [concat $::eco_connections $::eco_sinks] {
  foreach name [lindex $entry 2] {
    set net [$block findNet [::eco_name $name]]
    if {$net eq "NULL" || [dict exists $tapped_slack [$net getName]]} {
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == output"]
    if {[llength $driver] == 1} {
      dict set tapped_slack [$net getName] [get_property $driver slack_max]
    }
  }
}

# NEW CELLS
# Each starts at the middle of the core, and its place is only an estimate until placement. New
# flops are the scan twins that the swap after the floorplan would have made.
set core [$block getCoreArea]
set middle [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
set new_cells {}
foreach entry [concat $::eco_registers $::eco_cells] {
  lassign $entry name master_name
  if {[dict exists $::plan_scan_swap $master_name]} {
    set master_name [dict get $::plan_scan_swap $master_name]
  }
  if {[$block findInst [::eco_name $name]] ne "NULL"} {
    error "cell $name is in the start database"
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master [::eco_name $name]]
  $inst setLocation {*}$middle
  $inst setPlacementStatus PLACED
  lappend new_cells $inst
  ::eco_note cell [$inst getName]
  set place([$inst getName]) $middle
}

# NETS OF THE PATCH
# A pin is either given one net or a set of nets of the same function, of which the nearest
# with room under the fanout limit is taken once the cell's place is estimated.
set choices {}
foreach entry [concat $::eco_connections $::eco_sinks] {
  lassign $entry name pin nets
  set inst [$block findInst [::eco_name $name]]
  if {[llength $nets] == 1} {
    set net [$block findNet [::eco_name [lindex $nets 0]]]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [::eco_name [lindex $nets 0]]]
    }
    set old [[$inst findITerm $pin] getNet]
    if {$old ne "NULL" && $old ne $net} {
      lappend released $old
      ::eco_note net [$old getName]
      [$inst findITerm $pin] disconnect
    }
    [$inst findITerm $pin] connect $net
    ::eco_note net [$net getName]
  } else {
    lappend choices [list $inst $pin $nets]
  }
}

# PLACES
# A new cell is estimated at the mean of the cells that it connects to, found again a few times
# since new cells pull on each other. A set of nets counts by its first net until one is chosen.
proc ::eco_anchor {inst pin_net place_name} {
  upvar $place_name place
  set points {}
  foreach iterm [$pin_net getITerms] {
    set other [$iterm getInst]
    if {$other eq $inst} {
      continue
    }
    if {[info exists place([$other getName])]} {
      lappend points $place([$other getName])
    } else {
      lappend points [::eco_center $other]
    }
  }
  return $points
}

for {set round 0} {$round < 20} {incr round} {
  foreach inst $new_cells {
    set points {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend points {*}[::eco_anchor $inst [$iterm getNet] place]
      }
    }
    foreach choice $choices {
      lassign $choice owner pin nets
      if {$owner eq $inst} {
        set net [$block findNet [::eco_name [lindex $nets 0]]]
        set driver [::eco_driver $net]
        if {$driver ne ""} {
          lappend points [::eco_center [$driver getInst]]
        }
      }
    }
    if {[llength $points] == 0} {
      continue
    }
    set x 0
    set y 0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    set place([$inst getName]) [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
}

# CHOSEN NETS
foreach choice $choices {
  lassign $choice inst pin nets
  set name [$inst getName]
  set point [expr {[info exists place($name)] ? $place($name) : [::eco_center $inst]}]
  set net [::eco_choose_net $nets $point]
  set old [[$inst findITerm $pin] getNet]
  if {$old ne "NULL" && $old ne $net} {
    lappend released $old
    ::eco_note net [$old getName]
    [$inst findITerm $pin] disconnect
  }
  [$inst findITerm $pin] connect $net
  ::eco_note net [$net getName]
  puts "ECO net $name/$pin: [$net getName]"
}
foreach inst $new_cells {
  lassign $place([$inst getName]) x y
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {$x - $width / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
}

# TAP BUFFERS
# A start net with little setup slack would lose it to the patch's loads and their wire, so the
# patch takes it through a buffer beside the net's driver. The old logic of a rectified register
# is the exception: its path runs on through the patch, where a buffer would only add delay.
set tap_count 0
dict for {name slack} $tapped_slack {
  set net [$block findNet $name]
  if {$slack eq "INF" || $slack >= $::env(ECO_TAP_SLACK) || $name in [lmap item $::eco_rectified {::eco_name $item}]} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [lsearch -exact $new_cells [$iterm getInst]] >= 0} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 0} {
    continue
  }
  set buffer [odb::dbInst_create $block [$db findMaster $::env(ECO_TAP_BUFFER)] "$::env(ECO_PREFIX)_tap_$tap_count"]
  set tap_net [odb::dbNet_create $block "$::env(ECO_PREFIX)_tap_${tap_count}_net"]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $tap_net
  }
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $tap_net
    }
  }
  $buffer setLocation {*}[::eco_center [[::eco_driver $net] getInst]]
  $buffer setPlacementStatus PLACED
  ::eco_note cell [$buffer getName]
  ::eco_note tap [$buffer getName]
  ::eco_note net [$tap_net getName]
  puts [format "ECO tap: %s (slack %.3f ns) feeds %d new loads through %s" $name $slack [llength $loads] [$buffer getName]]
  incr tap_count
}

# SWEEP
set removed {}
if {[info exists released]} {
  set removed [::eco_sweep $released]
}
foreach entry $removed {
  ::eco_note removed {*}$entry
  puts "ECO removed [lindex $entry 0] ([lindex $entry 1])"
}
global_connect
puts "ECO netlist: [llength $::eco_registers] registers and [llength $::eco_cells] gates added, [llength $removed] cells removed"

write_db $::env(ECO_OUT_DB)
::eco_write_changes $::env(ECO_CHANGES)
