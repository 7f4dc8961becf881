set ::clock_tree_built 1
source [file join [file dirname [info script]] clock_common.tcl]
read_sdc $::env(LEVEL_SDC)
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PARTITION INSERTION
set partition_arrivals {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq $::env(SRAM)} {
    continue
  }
  set pin [get_pins [$inst getName]/core_clk]
  set slew [get_property $pin slew_max_rise]
  set arrival [expr {[get_property $pin arrival_max_rise] + [::view_insertion $::env(PARTITION_VIEWS)/[$master getName]_slow.lib $slew] \
    + $::env(PARTITION_CLOCK_EXCESS)}]
  lappend partition_arrivals $arrival
  set partition_insertion([$inst getName]) [expr {$arrival - [get_property $pin arrival_max_rise]}]
  puts [format "Clock balance: %s pin %.3f ns, its registers %.3f ns" [$inst getName] [get_property $pin arrival_max_rise] $arrival]
}
set partition_mean [expr {[tcl::mathop::+ {*}$partition_arrivals] / [llength $partition_arrivals]}]

# Once routed, the top's leaf trees arrive about 0.12 ns earlier than the placement estimate gives
# (2.990 against 3.107 ns at the slow corner in run 27, 0.113 ns in run 24), while the partitions'
# insertion comes from their extracted views. The top's registers are therefore aimed that much
# after the partitions' registers, and 0.06 ns more: the routed balance can't delay a branch whose
# registers launch paths near the repair's margin (routed_clock.tcl), and aimed at the partitions'
# mean a channelizer tap so held stayed 0.23 ns early and took core_clk to 0.728 ns of skew with
# OCV. Aimed 0.06 ns later, the offset at which the partitions' former excess of 0.054 ns had
# aimed them, the held branches came within 0.17 ns of the routed target and the skew read
# 0.679 ns (run 92 trials).
set leaf_estimate_excess 0.18
set target [expr {$partition_mean + $leaf_estimate_excess}]

# The trunk's own taps, apart from the cells that this script adds beside them.
proc ::is_tap {inst} {
  regexp {^clock_tap_[a-z]+_[a-z]+_[0-9]+$} [$inst getName]
}

# TAP FANOUT
# The tree builder hangs up to 16 leaf buffers straight on a small tap, against the fanout limit
# of 8, so such a tap's loads are split by place under buffers of their own.
set trunk_cell $::env(CLOCK_TRUNK_CELL)
foreach tap [$block getInsts] {
  if {![::is_tap $tap]} {
    continue
  }
  set loads {}
  foreach iterm [[[$tap findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $x $y]
    }
  }
  if {[llength $loads] <= 8} {
    continue
  }
  set loads [lsort -real -index 2 $loads]
  set groups [expr {([llength $loads] + 7) / 8}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
      set sum_x [expr {$sum_x + [lindex $member 1]}]
      set sum_y [expr {$sum_y + [lindex $member 2]}]
    }
    set x [expr {$sum_x / [llength $members] / $dbu}]
    set y [expr {$sum_y / [llength $members] / $dbu}]
    insert_buffer -buffer_cell $trunk_cell -load_pins [lmap member $members {lindex $member 0}] -location [list $x $y] \
      -buffer_name "[$tap getName]_split_$group" -net_name "[$tap getName]_split_$group"
  }
  puts "Clock balance: [$tap getName] loads split under $groups buffers"
}
detailed_placement
estimate_parasitics -placement

# DELAYS
# A tap's input, a clock gate's clock pin or a clock mux's test input is delayed until the mean
# arrival at the registers behind it meets the target. Delay cells go at the input, largest
# first, and one that overshoots is swapped for the next smaller. The walk to the registers goes
# through buffers, inverters and clock gates.
proc ::delay_input {input name pins target} {
  set block [ord::get_db_block]
  set delay_cells {sg13g2_dlygate4sd3_1 0.6 sg13g2_dlygate4sd2_1 0.33 sg13g2_dlygate4sd1_1 0.22 sg13g2_buf_2 0.1}
  set mean [::mean_arrival $pins]
  set count 0
  while {$count < 8} {
    set short [expr {$target - $mean}]
    set chosen ""
    foreach {cell delay} $delay_cells {
      if {$delay < $short + 0.03} {
        set chosen $cell
        break
      }
    }
    if {$chosen eq ""} {
      break
    }
    set feed [$input getNet]
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $chosen] "${name}_delay_$count"]
    lassign [[$input getInst] getLocation] x y
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    set net [odb::dbNet_create $block "${name}_delayed_$count"]
    $net setSigType CLOCK
    [$cell findITerm A] connect $feed
    [$cell findITerm X] connect $net
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    set mean [::mean_arrival $pins]
    set smaller [lrange $delay_cells [expr {[lsearch $delay_cells $chosen] + 2}] end]
    foreach {other delay} $smaller {
      if {$mean < $target + 0.03} {
        break
      }
      $cell swapMaster [[ord::get_db] findMaster $other]
      estimate_parasitics -placement
      set mean [::mean_arrival $pins]
    }
    incr count
  }
  return [list $mean $count]
}

proc ::net_distance {net x y} {
  set nearest ""
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  return $nearest
}

proc ::fanout {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Tries the input on every feed within 300 um and keeps it on the one whose mean arrival at the
# registers comes closest to the target without passing it. Where none of them comes below the
# target, the input goes to the nearest feed further away that does, and where no feed does, to
# the earliest. A feed that already drives 8 pins, the fanout limit, is passed over.
proc ::best_feed {input pins feeds target} {
  set reach [expr {300 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  lassign [$input getAvgXY] found x y
  set ranked {}
  foreach feed $feeds {
    if {$feed ne [$input getNet] && [::fanout $feed] >= 8} {
      continue
    }
    lappend ranked [list $feed [::net_distance $feed $x $y]]
  }
  set best [$input getNet]
  set best_mean [::mean_arrival $pins]
  set met 0
  foreach entry [lsort -real -index 1 $ranked] {
    lassign $entry feed distance
    if {$met && $distance > $reach} {
      break
    }
    $input disconnect
    $input connect $feed
    estimate_parasitics -placement
    set mean [::mean_arrival $pins]
    if {$mean < $target + 0.03} {
      if {!$met || $mean > $best_mean} {
        set best $feed
        set best_mean $mean
        set met 1
      }
    } elseif {!$met && $mean < $best_mean} {
      set best $feed
      set best_mean $mean
    }
  }
  $input disconnect
  $input connect $best
  estimate_parasitics -placement
  return [list $best $best_mean]
}

# A leaf buffer of a tap's tree that a mux's moved test input leaves without loads is removed,
# and so is every buffer above it that this leaves unloaded.
proc ::remove_unloaded {net} {
  while {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
    set inst [[lindex [$net getITerms] 0] getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [string match clock_* [$inst getName]]} {
      break
    }
    set above [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $above
  }
}

# HOST TREE LEAVES
# The tree builder balances the host_clk tree on its own, and in one build of run 31 it still fed
# a branch to the east column back from 300 um inside the north band, 0.1 ns late. Each leaf that
# is late on its own registers is therefore moved to the net of the same tree, and of the same
# phase, that brings it nearest the median without passing it, and every leaf is then delayed to
# the latest. Only this tree is balanced: the adc_clk tree is kept shallow for the ADC input
# hold, and the spi_clk tree's 65 registers lie within 10 ps.
proc ::driver_arrival {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
    }
  }
  return ""
}

set host_mux [$block findInst u_host_clock_mux.u_cell]
set pending [list [[$host_mux findITerm X] getNet]]
set tree_nets {}
set leaves {}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lappend tree_nets $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm [expr {[string match sg13g2_inv_* [[$inst getMaster] getName]] ? "Y" : "X"}]] getNet]
    set pins [::tap_registers $output]
    set direct 0
    foreach other [$output getITerms] {
      if {[[$other getMTerm] getName] in {CLK GATE_N}} {
        set direct 1
      }
    }
    if {$direct && [llength $pins]} {
      lappend leaves [list $inst $pins]
    } else {
      lappend pending $output
    }
  }
}
set means {}
foreach leaf $leaves {
  lappend means [::mean_arrival [lindex $leaf 1]]
}
set median [lindex [lsort -real $means] [expr {[llength $means] / 2}]]
set moved 0
foreach leaf $leaves {
  lassign $leaf inst pins
  set input [$inst findITerm A]
  if {[::mean_arrival $pins] <= $median + 0.05} {
    continue
  }
  set phase [::driver_arrival [$input getNet]]
  set feeds {}
  foreach net $tree_nets {
    set arrival [::driver_arrival $net]
    if {$arrival ne "" && abs($arrival - $phase) < 5.0} {
      lappend feeds $net
    }
  }
  lassign [::best_feed $input $pins $feeds $median] feed mean
  incr moved
}
set host_target 0.0
foreach leaf $leaves {
  set host_target [expr {max($host_target, [::mean_arrival [lindex $leaf 1]])}]
}
set added 0
foreach leaf $leaves {
  lassign $leaf inst pins
  lassign [::delay_input [$inst findITerm A] "[$inst getName]_host" $pins $host_target] mean count
  incr added $count
}
detailed_placement
estimate_parasitics -placement
set means {}
foreach leaf $leaves {
  lappend means [::mean_arrival [lindex $leaf 1]]
}
set means [lsort -real $means]
puts [format "Clock balance: host_clk tree, %d leaves, median %.3f ns, %d late leaves tried on earlier nets, %d delay cells, leaf means %.3f to %.3f ns (target %.3f)" \
  [llength $leaves] $median $moved $added [lindex $means 0] [lindex $means end] $host_target]

# SHIFT TARGET
# In shift each clock mux passes the core_clk tree into its own tree, and the host tree takes
# 1.8 ns below its mux, so from no point of the trunk can its registers meet the partitions' mean.
# The top's target is therefore raised to the earliest mean that each muxed tree reaches from the
# trunk in shift.
set trunk_feeds {}
foreach inst [$block getInsts] {
  if {[string match clock_trunk_* [$inst getName]]} {
    lappend trunk_feeds [[$inst findITerm X] getNet]
  }
}
source $::env(FLOW_DIR)/modes.tcl
set_mode shift
# The muxes are listed first, since moving a mux's feed removes the cells left without a load.
set muxes {}
foreach inst [$block getInsts] {
  if {[string match *_clock_mux.u_cell [$inst getName]]} {
    lappend muxes $inst
  }
}
foreach mux $muxes {
  set input [$mux findITerm A1]
  set leaf [$input getNet]
  set pins [::tap_registers [[$mux findITerm X] getNet]]
  set earliest ""
  foreach feed $trunk_feeds {
    if {[::fanout $feed] >= 8} {
      continue
    }
    $input disconnect
    $input connect $feed
    estimate_parasitics -placement
    set mean [::mean_arrival $pins]
    if {$earliest eq "" || $mean < $earliest} {
      set earliest $mean
      set earliest_feed $feed
    }
  }
  $input disconnect
  $input connect $leaf
  puts [format "Clock balance: %-28s %4d registers in shift, earliest mean %.3f ns, from %s" \
    [$mux getName] [llength $pins] $earliest [$earliest_feed getName]]
  if {$earliest > $target} {
    set target $earliest
  }
}
set_mode func
estimate_parasitics -placement
puts [format "Clock balance: target %.3f ns, partitions' mean %.3f ns" $target $partition_mean]

# PARTITION TAP DELAYS
# Each partition's tap is moved to the trunk net that brings its pin nearest the target without
# passing it, and delayed from there. Fed from the column's branch as planned, the pins came
# 0.05 ns late in a narrower west column, with nothing to take away.
set added 0
foreach inst [$block getInsts] {
  if {![info exists partition_insertion([$inst getName])]} {
    continue
  }
  set tap [$block findInst clock_tap_[$inst getName]]
  set pin [$inst getName]/core_clk
  set before [get_property [get_pins $pin] arrival_max_rise]
  set pin_target [expr {$target - $leaf_estimate_excess - $partition_insertion([$inst getName])}]
  lassign [::best_feed [$tap findITerm A] [list $pin] $trunk_feeds $pin_target] feed
  lassign [::delay_input [$tap findITerm A] [$tap getName] [list $pin] $pin_target] mean count
  incr added $count
  puts [format "Clock balance: %-28s pin %.3f -> %.3f ns (pin target %.3f), %d delay cells" \
    [$tap getName] $before $mean $pin_target $count]
}
puts "Clock balance: $added delay cells at the partition taps"

# GATED BRANCHES
# A clock gate and the tree behind it add up to 0.75 ns, so the trunk step feeds the gates from
# a buffer of their own. Each gate's clock pin is tried on every trunk net and delayed from the
# best to the target. Taps' nets are not tried, because the tap delays below would move a gate
# fed from a tap. The floorplan step marks every gate as not to be touched, so the mark is
# lifted while its clock pin moves.
set gated 0
foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] ne $::env(CLOCK_GATE_CELL)} {
    continue
  }
  set locked [$gate isDoNotTouch]
  $gate setDoNotTouch 0
  set input [$gate findITerm CLK]
  set pins [::tap_registers [[$gate findITerm GCLK] getNet]]
  set before [::mean_arrival $pins]
  lassign [::best_feed $input $pins $trunk_feeds $target] feed feed_mean
  lassign [::delay_input $input "[string map {. _} [$gate getName]]_clock" $pins $target] mean count
  $gate setDoNotTouch $locked
  incr gated $count
  puts [format "Clock balance: %-40s %4d registers, mean %.3f -> %.3f -> %.3f ns (target %.3f), fed from %s, %d delay cells" \
    [$gate getName] [llength $pins] $before $feed_mean $mean $target [$feed getName] $count]
}
puts "Clock balance: $gated delay cells at the clock gates"
detailed_placement
estimate_parasitics -placement

# TAP DELAYS
set added 0
foreach tap [$block getInsts] {
  if {![::is_tap $tap]} {
    continue
  }
  set pins [::tap_registers [[$tap findITerm X] getNet]]
  if {![llength $pins]} {
    continue
  }
  set before [::mean_arrival $pins]
  lassign [::delay_input [$tap findITerm A] [$tap getName] $pins $target] mean count
  incr added $count
  puts [format "Clock balance: %-28s %4d registers, mean %.3f -> %.3f ns (target %.3f), %d delay cells" \
    [$tap getName] [llength $pins] $before $mean $target $count]
}
puts "Clock balance: $added delay cells"
detailed_placement
estimate_parasitics -placement

# SHIFT ARRIVALS
# In shift mode each clock mux passes the core_clk tree, and its own tree comes on top. Fed from
# a tap's leaves, the muxed registers were clocked up to 1.7 ns after the top's other registers,
# which failed shift hold on every path between the trees. Each mux's test input is therefore
# tried on every trunk net within reach, kept on the one whose shift arrival at the mux's
# registers comes closest to the target without passing it, and delayed from there.
set_mode shift
estimate_parasitics -placement
set feeds {}
foreach inst [$block getInsts] {
  if {[string match clock_trunk_* [$inst getName]] || [::is_tap $inst]} {
    lappend feeds [[$inst findITerm X] getNet]
  }
}
# The muxes are listed first, since moving a mux's feed removes the cells left without a load.
set muxes {}
foreach inst [$block getInsts] {
  if {[string match *_clock_mux.u_cell [$inst getName]]} {
    lappend muxes $inst
  }
}
foreach mux $muxes {
  set input [$mux findITerm A1]
  set pins [::tap_registers [[$mux findITerm X] getNet]]
  set before [::mean_arrival $pins]
  set leaf [$input getNet]
  lassign [::best_feed $input $pins $feeds $target] best best_mean
  if {$best ne $leaf} {
    ::remove_unloaded $leaf
  }
  lassign [::delay_input $input "[string map {. _} [$mux getName]]_test" $pins $target] mean count
  puts [format "Clock balance: %-28s %4d registers in shift, mean %.3f -> %.3f -> %.3f ns (target %.3f), fed from %s, %d delay cells" \
    [$mux getName] [llength $pins] $before $best_mean $mean $target [$best getName] $count]
}
set_mode func
detailed_placement
estimate_parasitics -placement

source [file join [file dirname [info script]] shift_reset.tcl]
source $::env(FLOW_DIR)/post_cts.tcl
