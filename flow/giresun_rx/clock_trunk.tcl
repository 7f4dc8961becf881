source $::env(PLAN_TCL)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

foreach region $::plan_regions {
  lassign $region name box
  set ::region_box($name) $box
}

# ROOT
set pad [$block findInst u_pad_core_clk]
set root_net [[$pad findITerm p2c] getNet]
lassign [$pad getLocation] pad_x pad_y
set pad_x [expr {$pad_x / double($dbu) + [[$pad getMaster] getWidth] / 2.0 / $dbu}]

# TRUNK
# The pad sits on the north edge, above the partition stack. A drive-16 buffer below it feeds a
# run along the north band to the top of each column, and each column is fed from its middle by a
# binary tree, so all eight taps sit at the same depth, and those of a column at the same wire
# length from the pad. The tree builder then builds each tap's leaves alone.
proc ::trunk_buffer {name x y input_net} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set trunk_cell [[ord::get_db] findMaster $::env(CLOCK_TRUNK_CELL)]
  set inst [odb::dbInst_create $block $trunk_cell $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output [odb::dbNet_create $block "${name}_clock"]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  return $output
}

lassign $::region_box(north_band) band_x0 band_y0
set trunk_y [expr {$band_y0 + 8.0}]
set root [::trunk_buffer clock_trunk_root $pad_x $trunk_y $root_net]

set taps {}
set branches {}
foreach side {west east} {
  lassign $::region_box(${side}_column) x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2.0 - 4.0}]
  set height [expr {$y1 - $y0}]
  set middle [expr {$y0 + $height / 2.0}]
  set top [::trunk_buffer clock_trunk_${side} $x $trunk_y $root]
  set run $top
  foreach step {1 2} {
    set y [expr {$trunk_y - ($trunk_y - $middle) * $step / 3.0}]
    set run [::trunk_buffer clock_trunk_${side}_$step $x $y $run]
  }
  set centre [::trunk_buffer clock_trunk_${side}_middle $x $middle $run]
  foreach half {north south} quarter {0.75 0.25} {
    set branch_y [expr {$y0 + $height * $quarter}]
    set branch [::trunk_buffer clock_trunk_${side}_$half $x $branch_y $centre]
    lappend branches [list $branch $side $branch_y]
    foreach eighth {0.125 -0.125} part {0 1} {
      set y [expr {$y0 + $height * ($quarter + $eighth)}]
      set name clock_tap_${side}_${half}_$part
      set net [::trunk_buffer $name $x $y $branch]
      lappend taps [list $net $x $y]
    }
  }
}

# PARTITION TAPS
# Each partition's clock pin gets a buffer of its own beside it, fed straight from the nearest
# branch of the west column, so that the pin is reached a tap's depth and a leaf tree earlier
# than the top's registers. The difference left is taken up after the tree, by delay at the
# top's taps.
set partition_taps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq $::env(SRAM)} {
    continue
  }
  set pin [$inst findITerm core_clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set pin_y [expr {$pin_y / double($dbu)}]
  set best ""
  foreach branch $branches {
    lassign $branch net side branch_y
    if {$side eq "west" && ($best eq "" || abs($pin_y - $branch_y) < $best_distance)} {
      set best $net
      set best_distance [expr {abs($pin_y - $branch_y)}]
    }
  }
  lassign $::region_box(west_column) x0 y0 x1 y1
  set net [::trunk_buffer clock_tap_[$inst getName] [expr {$x1 - 12.0}] $pin_y $best]
  $pin disconnect
  $pin connect $net
  incr partition_taps
}

# CLOCK GATES
# A gate and the tree behind it would put its registers well after a tap's own, so the gates
# hang on trunk buffers of their own, up to 8 gates each, placed at the middle of their clock
# pins and fed from the nearest branch. The balance after the tree then moves and delays each
# gate.
# Gates are grouped on their own side of the partition stack, since a group that mixed both
# columns would put its buffer over a partition and stretch its net across the stack.
# The floorplan step marks every gate as not to be touched, so the mark is lifted while its
# clock pin moves.
lassign $::plan_core core_x0 core_y0 core_x1 core_y1
set middle_x [expr {($core_x0 + $core_x1) / 2.0}]
set sided(west) {}
set sided(east) {}
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq $::env(CLOCK_GATE_CELL)} {
    lassign [$iterm getAvgXY] found x y
    set side [expr {$x / double($dbu) < $middle_x ? "west" : "east"}]
    lappend sided($side) [list $iterm $x $y]
  }
}
set gates [concat $sided(west) $sided(east)]
set groups 0
foreach side {west east} {
  set members_all [lsort -real -index 2 $sided($side)]
  set count [expr {([llength $members_all] + 7) / 8}]
  for {set part 0} {$part < $count} {incr part} {
    set size [expr {([llength $members_all] + $count - 1) / $count}]
    set members [lrange $members_all [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
      set sum_x [expr {$sum_x + [lindex $member 1]}]
      set sum_y [expr {$sum_y + [lindex $member 2]}]
    }
    set x [expr {$sum_x / [llength $members] / $dbu}]
    set y [expr {$sum_y / [llength $members] / $dbu}]
    # A branch drives at most 8 loads, the kit's fanout limit, so a group passes to the next
    # nearest branch of its side once the nearest is full.
    set best ""
    foreach branch $branches {
      lassign $branch net branch_side branch_y
      if {$branch_side ne $side || [llength [$net getITerms]] - 1 >= 8} {
        continue
      }
      if {$best eq "" || abs($y - $branch_y) < $best_distance} {
        set best $net
        set best_distance [expr {abs($y - $branch_y)}]
      }
    }
    if {$best eq ""} {
      error "every $side branch drives 8 loads, and a group of clock gates is left"
    }
    set net [::trunk_buffer clock_trunk_gates_$groups $x $y $best]
    incr groups
    foreach member $members {
      set iterm [lindex $member 0]
      set inst [$iterm getInst]
      set locked [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm disconnect
      $iterm connect $net
      $inst setDoNotTouch $locked
    }
  }
}

# SINKS
# Every other load of the pad's net, SRAM clock pins and the clock muxes' scan inputs included,
# moves to the nearest tap.
set moved 0
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isOutputSignal] || [string match clock_trunk_* [$inst getName]]} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [$inst getLocation] x y
  }
  set x [expr {$x / double($dbu)}]
  set y [expr {$y / double($dbu)}]
  set best ""
  foreach tap $taps {
    lassign $tap net tap_x tap_y
    set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm disconnect
  $iterm connect $best
  incr moved
}

# MUXED AND GATED CLOCKS
# Behind each clock mux and clock gate the tree builder needs the cell's output listed, or it
# builds no tree there.
set clock_nets {}
foreach tap $taps {
  lappend clock_nets [[lindex $tap 0] getName]
}
foreach inst [$block getInsts] {
  if {[string match *_clock_mux.u_cell [$inst getName]]} {
    lappend clock_nets [[[$inst findITerm X] getNet] getName]
  }
  if {[string match $::env(CLOCK_GATE_CELL) [[$inst getMaster] getName]]} {
    lappend clock_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}

puts "Clock trunk: [llength $taps] taps, $partition_taps partition taps, [llength $gates] clock gates under $groups buffers, $moved sinks moved, tree nets: [llength $clock_nets]"
foreach tap $taps {
  puts [format "  %-28s %4d sinks" [[lindex $tap 0] getName] [expr {[llength [[lindex $tap 0] getITerms]] - 1}]]
}
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $clock_nets]]
