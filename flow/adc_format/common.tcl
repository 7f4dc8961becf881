# Database names keep the netlist's escaped brackets.
proc ::eco_name {name} {
  if {[string first "\\\[" $name] >= 0} {
    return $name
  }
  return [string map {"\[" "\\\[" "\]" "\\\]"} $name]
}

proc ::eco_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc ::eco_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc ::eco_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
      incr loads
    }
  }
  return $loads
}

proc ::eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The shortest distance from a point to a pin of a net, its driver or any load.
proc ::eco_net_distance {net point} {
  set best ""
  foreach iterm [$net getITerms] {
    set distance [::eco_distance $point [::eco_center [$iterm getInst]]]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

# Of nets with the same function, the nearest one whose driver can take one more load under the
# kit's fanout limit, or else the nearest.
proc ::eco_choose_net {names point} {
  set block [ord::get_db_block]
  set best ""
  set best_room ""
  foreach name $names {
    set net [$block findNet [::eco_name $name]]
    if {$net eq "NULL"} {
      error "no net $name"
    }
    set distance [::eco_net_distance $net $point]
    if {$distance eq ""} {
      continue
    }
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $net $distance]
    }
    if {[::eco_loads $net] < $::eco_fanout_limit && ($best_room eq "" || $distance < [lindex $best_room 1])} {
      set best_room [list $net $distance]
    }
  }
  if {$best_room ne ""} {
    return [lindex $best_room 0]
  }
  if {$best eq ""} {
    error "none of the nets $names has a pin"
  }
  puts "ECO warning: [[lindex $best 0] getName] takes a load over the fanout limit"
  return [lindex $best 0]
}

# Removes the cells that nothing reads any more, back from the given nets. Registers, latches,
# clock gates, pads, macros and physical cells stay, and so do cells on clock nets.
proc ::eco_sweep {nets} {
  set removed {}
  set pending $nets
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[::eco_loads $net] > 0 || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver [::eco_driver $net]
    if {$driver eq ""} {
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isSequential] || [llength [$inst getITerms]] == 0} {
      continue
    }
    set outputs 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [::eco_loads [$iterm getNet]] > 0} {
        incr outputs
      }
    }
    if {$outputs > 0} {
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
        ::eco_note net [[$iterm getNet] getName]
      }
    }
    lappend removed [list [$inst getName] [$master getName]]
    odb::dbInst_destroy $inst
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
    lappend pending {*}$inputs
  }
  return $removed
}

# What a step changed, for the later steps: the cells it added and removed, and the nets whose
# pins changed, which routing takes again.
set ::eco_changes {}

proc ::eco_note {kind args} {
  lappend ::eco_changes [concat [list $kind] $args]
}

proc ::eco_write_changes {path} {
  set handle [open $path w]
  foreach change [lsort -unique $::eco_changes] {
    puts $handle $change
  }
  close $handle
}

# The changes of the earlier steps, as a dict from kind to names.
proc ::eco_read_changes {paths} {
  set changes [dict create cell {} removed {} net {} filler {} scan_gate {} tap {}]
  foreach path $paths {
    set handle [open $path]
    foreach line [split [string trim [read $handle]] "\n"] {
      if {$line ne ""} {
        dict lappend changes [lindex $line 0] [lindex $line 1]
      }
    }
    close $handle
  }
  return $changes
}

# The root of a clock net as the stitch names it: back through buffers, inverters and clock
# gates to a port or to the first other cell, such as a clock mux or a pad.
proc ::eco_clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [::eco_driver $net]
    if {$driver eq ""} {
      return [$net getName]
    }
    set source [$driver getInst]
    set inputs {}
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    set clock_in [$source findITerm CLK]
    if {[$source findITerm GCLK] ne "NULL" && $clock_in ne "NULL"} {
      set net [$clock_in getNet]
    } elseif {[llength $inputs] == 1 && ![[$source getMaster] isPad]} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return "[$source getName]/[[$driver getMTerm] getName]"
    }
  }
  error "clock [$net getName] could not be traced"
}

# Reads a database for timing at every corner in both modes, with the open extraction of its
# layout, the capacitance scaled for each corner as sign-off scales it. The functional scenes
# take each file by corner, the shift scenes by name.
proc ::eco_read_timing {db spef label} {
  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $lib
    }
  }
  read_db $db
  source $::env(PLATFORM_DIR)/setRC.tcl
  set handle [open $spef]
  set text [read $handle]
  close $handle
  foreach {corner scale} $::env(ECO_CAPACITANCE_SCALE) {
    set spef_file($corner) $::env(ECO_DIR)/${label}_$corner.spef
    set handle [open $spef_file($corner) w]
    puts -nonewline $handle [regsub -line {^\*C_UNIT .*$} $text "*C_UNIT $scale PF"]
    close $handle
    read_spef -name ${label}_$corner $spef_file($corner)
    set ::scene_spef($corner) ${label}_$corner
  }
  source $::env(FLOW_DIR)/modes.tcl
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef_file($corner)
  }
}
