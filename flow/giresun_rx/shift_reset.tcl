# SHIFT RESET DELAYS
# In shift every reset pin follows the rst_n pad, which the tester releases with the scan_clk
# edge, while the balanced tree clocks the registers about 3.3 ns later. Removal is therefore met
# on the reset's side. Walking the pad's buffer tree from the pad, a delay cell goes in front of
# the loads of a net that miss, where a buffer counts as missing only if every load behind it
# misses, so each cell sits as high as all the loads behind it need it. A bypass mux's load is
# its test input, so its region is delayed in shift alone.
#
# The delay cells are not to be touched. The repair at global routing times the functional mode
# alone, where they are plain buffers, and in run 49 it took out the hold cells that the repair
# after the tree had put on rst_n.
if {![info exists ::modes_read]} {
  source $::env(FLOW_DIR)/modes.tcl
}
set_mode shift
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set margin $::env(HOLD_SLACK_MARGIN)

# PAD NET
set port_net [[$block findBTerm rst_n] getNet]
foreach pad_pin [$port_net getITerms] {
  foreach iterm [[$pad_pin getInst] getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ni [list NULL $port_net]} {
      set pad_net [$iterm getNet]
    }
  }
}

# SLACK BEHIND A LOAD
proc ::is_tree_buffer {inst} {
  regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]
}

proc ::pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Slack at each shift corner of the worst path through a pin, empty where no path passes it.
proc ::shift_slacks {pin} {
  set slacks [dict create]
  foreach corner $::env(CORNERS) {
    foreach path [find_timing_paths -path_delay min -through [get_pins $pin] -scene shift_$corner \
        -group_path_count 1 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if {![dict exists $slacks $corner] || $slack < [dict get $slacks $corner]} {
        dict set slacks $corner $slack
      }
    }
  }
  return $slacks
}

# One slack dictionary for each load at or behind an input pin of the tree.
proc ::leaf_slacks {iterm} {
  set inst [$iterm getInst]
  if {![::is_tree_buffer $inst]} {
    set slacks [::shift_slacks [::pin_name $iterm]]
    return [expr {[dict size $slacks] ? [list $slacks] : {}}]
  }
  set leaves {}
  foreach load [[[$inst findITerm X] getNet] getITerms] {
    if {![$load isOutputSignal]} {
      lappend leaves {*}[::leaf_slacks $load]
    }
  }
  return $leaves
}

# DELAYS
# Early delays at light load as the shift corners time them. The largest cell is taken that
# leaves no load behind it more than 0.03 ns past the margin at its binding corner.
set delay_cells {
  sg13g2_dlygate4sd3_1 {slow 0.55 fast 0.24}
  sg13g2_dlygate4sd2_1 {slow 0.27 fast 0.11}
  sg13g2_dlygate4sd1_1 {slow 0.19 fast 0.08}
  sg13g2_buf_2 {slow 0.10 fast 0.04}
}

# A cell changes the wires of its neighbours, so the walk is repeated on the legalized placement
# until it adds nothing.
set inserted {}
for {set pass 0} {$pass < 4} {incr pass} {
  set before [llength $inserted]
  set pending [list $pad_net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set members {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set leaves [::leaf_slacks $iterm]
      set missing 0
      foreach leaf $leaves {
        if {[tcl::mathfunc::min {*}[dict values $leaf]] < $margin} {
          incr missing
        }
      }
      if {[llength $leaves] && $missing == [llength $leaves]} {
        lappend members [list $iterm $leaves]
      } elseif {$missing} {
        lappend pending [[[$iterm getInst] findITerm X] getNet]
      }
    }
    if {![llength $members]} {
      continue
    }

    set chosen [lindex $delay_cells end-1]
    foreach {cell delays} $delay_cells {
      set fits 1
      foreach member $members {
        foreach leaf [lindex $member 1] {
          set short 0
          dict for {corner slack} $leaf {
            if {[dict get $delays $corner] < $margin - $slack + 0.03} {
              set short 1
            }
          }
          set fits [expr {$fits && $short}]
        }
      }
      if {$fits} {
        set chosen $cell
        break
      }
    }

    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
      lassign [[lindex $member 0] getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {$sum_x / [llength $members] / $dbu}]
    set y [expr {$sum_y / [llength $members] / $dbu}]
    set cell [insert_buffer -buffer_cell $chosen -load_pins [lmap member $members {::pin_name [lindex $member 0]}] \
      -location [list $x $y] -buffer_name shift_reset_delay -net_name shift_reset_delayed]
    set cell [$block findInst [get_full_name $cell]]
    lappend inserted $cell
    estimate_parasitics -placement
    lappend pending [[$cell findITerm X] getNet]
    puts [format "Shift reset: %s for %d loads of %s" $chosen [llength $members] [$net getName]]
  }
  if {[llength $inserted] == $before} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}

# The cells are marked only now, because a later pass may put a cell in front of an earlier one.
foreach cell $inserted {
  $cell setDoNotTouch 1
}

# REPORT
set leaves {}
foreach iterm [$pad_net getITerms] {
  if {![$iterm isOutputSignal]} {
    lappend leaves {*}[::leaf_slacks $iterm]
  }
}
foreach corner $::env(CORNERS) {
  set worst [tcl::mathfunc::min {*}[lmap leaf $leaves {dict get $leaf $corner}]]
  puts [format "Shift reset: %d delay cells on rst_n, worst removal at %s %.3f ns over %d loads (margin %.3f)" \
    [llength $inserted] $corner $worst [llength $leaves] $margin]
}
set_mode func
