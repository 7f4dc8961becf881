source [file join [file dirname [info script]] clock_common.tcl]

# ROUTED BALANCE
# The tree step balances on parasitics estimated from placement, and the routed trees then drift
# apart by branch: in a build of run 31 the partitions' pins came 0.03 to 0.12 ns later than
# estimated and the channelizer's taps earlier, which left core_clk 0.37 ns apart and host_clk
# 0.38. Here every branch is measured on the routed extraction. Each core_clk branch is delayed at
# its input to the latest, and the host_clk tree is slowed by weaker drives. The core_clk delays
# are all chosen before any cell goes in, because a changed net loses its extracted parasitics.
# Each cell counts at its median delay in the routed chip at the slow corner.
set ::delay_cells {sg13g2_dlygate4sd3_1 0.62 sg13g2_dlygate4sd2_1 0.35 sg13g2_dlygate4sd1_1 0.24 sg13g2_buf_2 0.13}

proc ::delay_chain {short} {
  set chain {}
  foreach {cell delay} $::delay_cells {
    while {$delay < $short + 0.03} {
      lappend chain $cell
      set short [expr {$short - $delay}]
    }
  }
  return $chain
}

# Clock gates are marked not to be touched, so the mark is lifted while their clock pin moves.
proc ::insert_chain {input name chain} {
  set block [ord::get_db_block]
  set owner [$input getInst]
  set locked [$owner isDoNotTouch]
  $owner setDoNotTouch 0
  lassign [$owner getLocation] x y
  set count 0
  foreach cell $chain {
    set feed [$input getNet]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] "${name}_routed_$count"]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block "${name}_balanced_$count"]
    $net setSigType CLOCK
    [$inst findITerm A] connect $feed
    [$inst findITerm X] connect $net
    $input disconnect
    $input connect $net
    incr count
  }
  $owner setDoNotTouch $locked
}

# A host tree's buffer or inverter is delayed by a weaker drive of its own kind. Its pins and nets
# stay as they are, so the timer keeps every routed wire: a delay cell put between a leaf and its
# registers was read 0.2 ns short of what the routed leaf then gave, on a net that had lost its
# extraction. A cell that drives further cells is judged by the latest register behind it, so that
# none passes the target, and a leaf by the mean of its registers.
proc ::latest_arrival {pins} {
  set arrivals [lsort -real [lmap pin $pins {get_property [get_pins $pin] arrival_max_rise}]]
  set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
  set latest $median
  foreach arrival $arrivals {
    if {abs($arrival - $median) <= 5.0} {
      set latest [expr {max($latest, $arrival)}]
    }
  }
  return $latest
}

proc ::size_cell {cell pins target measure} {
  set master [[$cell getMaster] getName]
  if {![regexp {^(sg13g2_(?:inv|buf))_([0-9]+)$} $master -> kind drive]} {
    return [list [$measure $pins] $master]
  }
  set best $master
  set best_value [$measure $pins]
  foreach strength {8 4 2 1} {
    if {$strength >= $drive} {
      continue
    }
    set other [[ord::get_db] findMaster ${kind}_$strength]
    if {$other eq "NULL"} {
      continue
    }
    $cell swapMaster $other
    set value [$measure $pins]
    if {$value < $target + 0.03 && $value > $best_value} {
      set best ${kind}_$strength
      set best_value $value
    }
  }
  $cell swapMaster [[ord::get_db] findMaster $best]
  return [list [$measure $pins] $best]
}

# LAUNCH SLACK
# A branch's chain also delays every path that its cells launch, while the branch that captures
# such a path may take no chain at all, because chains come in whole cells of 0.13 ns or more.
# The balance alone took the chip's worst setup slack from +0.146 to +0.048 ns this way (shared
# SRAM ties, u_registers.read_data). Each chain is therefore held within the worst setup slack
# of the cells behind its branch (registers, SRAMs and partitions, in both modes), less the
# chip's worst slack before the balance and 0.1 ns, since a chain at a tap's input was measured
# up to 0.08 ns slower than its cells' median delays.
proc ::launch_slack {net} {
  set slack 1.0e6
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$master eq $::env(CLOCK_GATE_CELL)} {
        lappend pending [[$inst findITerm GCLK] getNet]
        continue
      } elseif {[regexp {^sg13g2_(buf|dlygate4sd[123])_} $master]} {
        lappend pending [[$inst findITerm X] getNet]
        continue
      } elseif {[string match sg13g2_inv_* $master]} {
        lappend pending [[$inst findITerm Y] getNet]
        continue
      }
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
          continue
        }
        set value [get_property [get_pins [$inst getName]/[[$output getMTerm] getName]] slack_max]
        if {[string is double -strict $value]} {
          set slack [expr {min($slack, $value)}]
        }
      }
    }
  }
  return $slack
}

# The balance runs in a procedure of its own, because the ECO script that sources it keeps
# variables of the same names.
proc ::balance_routed_clocks {} {
  set block [ord::get_db_block]
  set_mode func

  # CORE_CLK BRANCHES
  # The trunk's taps, the clock gates and the partitions' pins. A partition's registers follow its
  # pin by its slow view's latest sink and the excess that the flat check measures over the
  # view.
  set branches {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[regexp {^clock_tap_[a-z]+_[a-z]+_[0-9]+$} $name]} {
      set net [[$inst findITerm X] getNet]
      set pins [::tap_registers $net]
      if {[llength $pins]} {
        lappend branches [list [$inst findITerm A] $name [::mean_arrival $pins] [::launch_slack $net]]
      }
    } elseif {$master eq $::env(CLOCK_GATE_CELL)} {
      set net [[$inst findITerm GCLK] getNet]
      set pins [::tap_registers $net]
      if {[llength $pins]} {
        lappend branches [list [$inst findITerm CLK] [string map {. _} $name] [::mean_arrival $pins] [::launch_slack $net]]
      }
    } elseif {[[$inst getMaster] isBlock] && $master ne $::env(SRAM)} {
      set pin [get_pins $name/core_clk]
      set tap [$block findInst clock_tap_$name]
      set insertion [::view_insertion $::env(PARTITION_VIEWS)/${master}_slow.lib [get_property $pin slew_max_rise]]
      set insertion [expr {$insertion + $::env(ECO_PARTITION_EXCESS)}]
      set slack [::launch_slack [[$tap findITerm X] getNet]]
      lappend branches [list [$tap findITerm A] [$tap getName] [expr {[get_property $pin arrival_max_rise] + $insertion}] $slack]
    }
  }
  set worst 1.0e6
  foreach scene [sta::scenes] {
    set worst [expr {min($worst, [worst_slack -max -scene [get_name $scene]])}]
  }
  set floor [expr {max($::env(ECO_SETUP_MARGIN), $worst)}]
  set core_target 0.0
  foreach branch $branches {
    set core_target [expr {max($core_target, [lindex $branch 2])}]
  }

  # HOST_CLK LEAVES
  # Every buffer or inverter of the host tree that drives registers directly.
  set host_mux [$block findInst u_host_clock_mux.u_cell]
  set host_pins [::tap_registers [[$host_mux findITerm X] getNet]]
  set host_before [::mean_arrival $host_pins]
  set pending [list [[$host_mux findITerm X] getNet]]
  set leaves {}
  set nodes {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isOutputSignal] || ![regexp {^sg13g2_(buf|inv|dlygate4sd[123])_} $master]} {
        continue
      }
      set output [[$inst findITerm [expr {[string match sg13g2_inv_* $master] ? "Y" : "X"}]] getNet]
      set direct {}
      foreach other [$output getITerms] {
        if {[[$other getMTerm] getName] in {CLK GATE_N}} {
          lappend direct "[[$other getInst] getName]/[[$other getMTerm] getName]"
        }
      }
      if {[llength $direct]} {
        lappend leaves [list $inst $direct [::mean_arrival $direct]]
      } else {
        lappend pending $output
        lappend nodes $inst
      }
    }
  }
  # The arrivals that the timer gives here are the latest over both modes' scenes, so a host
  # register reads its shift arrival, through the mux's test input. The tree below the mux is the
  # same in both modes, so the leaves differ by the same amounts in each. The leaves are brought to
  # the latest of them, but no later than the core_clk branches, so that in shift the host
  # registers meet the rest.
  set host_target 0.0
  foreach leaf $leaves {
    set host_target [expr {max($host_target, [lindex $leaf 2])}]
  }
  set host_target [expr {min($host_target, $core_target)}]

  # SHIFT
  # In shift each clock mux passes the core_clk tree into its own tree. A muxed tree whose registers
  # would still come before the core_clk branches, after the host leaves' delays, is delayed at the
  # mux's test input, held like the branches above within the worst setup slack, in shift, of the
  # cells behind the mux: the SPI slave's falling-edge register that launches spi_miso in shift has
  # half the scan period, the pad and its 10 ns budget, and a chain of 0.13 ns left it 0.05 ns
  # short (run 92 trial).
  set_mode shift
  set shift_branches {}
  foreach mux [$block getInsts] {
    if {![string match *_clock_mux.u_cell [$mux getName]]} {
      continue
    }
    set net [[$mux findITerm X] getNet]
    set mean [::mean_arrival [::tap_registers $net]]
    if {[$mux getName] eq "u_host_clock_mux.u_cell"} {
      set mean [expr {$mean + $host_target - $host_before}]
    }
    lappend shift_branches [list [$mux findITerm A1] "[string map {. _} [$mux getName]]_test" $mean [::launch_slack $net]]
  }
  set_mode func

  # DELAYS
  set added 0
  # The leaves go first, while the nets above them still hold their routed parasitics.
  set resized 0
  foreach node $nodes {
    set output [$node findITerm [expr {[string match sg13g2_inv_* [[$node getMaster] getName]] ? "Y" : "X"}]]
    set pins [::tap_registers [$output getNet]]
    if {![llength $pins]} {
      continue
    }
    set before [[$node getMaster] getName]
    set latest [::latest_arrival $pins]
    lassign [::size_cell $node $pins $host_target ::latest_arrival] after master
    if {$master ne $before} {
      incr resized
      puts [format "Routed clock balance: %-44s latest %.3f -> %.3f ns (target %.3f), %s to %s" [$node getName] $latest \
        $after $host_target $before $master]
    }
  }
  foreach leaf $leaves {
    lassign $leaf inst pins mean
    set mean [::mean_arrival $pins]
    set before [[$inst getMaster] getName]
    lassign [::size_cell $inst $pins $host_target ::mean_arrival] after master
    if {$master ne $before} {
      incr resized
      puts [format "Routed clock balance: %-44s %.3f -> %.3f ns (target %.3f), %s to %s" [$inst getName] $mean $after \
        $host_target $before $master]
    }
  }
  foreach group [list [list $branches $core_target] [list $shift_branches $core_target]] {
    lassign $group members target
    foreach member $members {
      lassign $member input name mean slack
      set short [expr {$target - $mean}]
      if {$slack ne ""} {
        set room [expr {$slack - $floor - 0.1}]
        if {$room < $short} {
          puts [format "Routed clock balance: %-44s %.3f short, held to %.3f by launch slack %.3f ns" $name $short $room $slack]
          set short $room
        }
      }
      set chain [::delay_chain $short]
      ::insert_chain $input $name $chain
      incr added [llength $chain]
      if {[llength $chain]} {
        puts [format "Routed clock balance: %-44s %.3f ns, %.3f short of %.3f, %s" $name $mean [expr {$target - $mean}] $target $chain]
      }
    }
  }
  puts [format "Routed clock balance: core_clk target %.3f ns over %d branches, %d delay cells, host_clk target %.3f ns over %d leaves, %d resized" \
    $core_target [llength $branches] $added $host_target [llength $leaves] $resized]
}
::balance_routed_clocks

# NAME CLASHES
# A Verilog module cannot hold a net and an instance of one name: the netlist that sign-off writes
# then fails to read, and the net loses its parasitics.
set clashes {}
foreach net [[ord::get_db_block] getNets] {
  if {[[ord::get_db_block] findInst [$net getName]] ne "NULL"} {
    lappend clashes [$net getName]
  }
}
if {[llength $clashes]} {
  error "[llength $clashes] nets share their names with instances: [lrange $clashes 0 4]"
}
