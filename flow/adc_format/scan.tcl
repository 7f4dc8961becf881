source $::env(PLAN_TCL)
source $::env(FLOW_DIR)/adc_format/common.tcl
read_db $::env(ECO_IN_DB)
source $::env(ECO_PATCH)
set block [ord::get_db_block]
set db [ord::get_db]
set ::eco_fanout_limit $::env(ECO_FANOUT_LIMIT)
set dbu [$block getDbUnitsPerMicron]

# RELEASE CHAINS
set handle [open $::env(ECO_CHAINS_IN)]
set record [split [string trimright [read $handle] "\n"] "\n"]
close $handle
set chain ""
set lockups 0
foreach line $record {
  if {[regexp {^chain (\d+) (\S+) (\S+) (\d+)$} $line -> chain scan_in scan_out count]} {
    set header($chain) [list $scan_in $scan_out $count]
  } elseif {[regexp {^  lockup } $line]} {
    incr lockups
  } elseif {[regexp {^  (\S+) (\S+)$} $line -> flop root]} {
    set last($chain) [list $flop $root]
  }
}

# The input of the scan gate in front of a chain's scan_out pad, as the stitch found it, now
# perhaps behind buffers that repair added.
proc ::eco_scan_sink {scan_out} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $scan_out] getNet]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      set net [[[$iterm getInst] findITerm c2p] getNet]
    }
  }
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [::eco_driver $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {[string match "*u_gate*" [$inst getName]]} {
      return [$inst findITerm A]
    }
    set net [[$inst findITerm A] getNet]
  }
  error "no scan gate in front of $scan_out"
}

# ORDER
# The new flops follow the chain's last flop in the order that gives the shortest path from it to
# the scan gate, and the chain with the shorter path takes them.
set flops {}
foreach entry $::eco_registers {
  lappend flops [$block findInst [::eco_name [lindex $entry 0]]]
}
proc ::eco_permutations {items} {
  if {[llength $items] <= 1} {
    return [list $items]
  }
  set result {}
  foreach item $items {
    foreach rest [::eco_permutations [lsearch -all -inline -not -exact $items $item]] {
      lappend result [concat [list $item] $rest]
    }
  }
  return $result
}
set best ""
foreach chain $::env(ECO_SCAN_CHAINS) {
  set from [$block findInst [lindex $last($chain) 0]]
  set sink [::eco_scan_sink [lindex $header($chain) 1]]
  set chain_best ""
  foreach order [::eco_permutations $flops] {
    set point [::eco_center $from]
    set length 0
    foreach flop $order {
      incr length [::eco_distance $point [::eco_center $flop]]
      set point [::eco_center $flop]
    }
    incr length [::eco_distance $point [::eco_center [$sink getInst]]]
    if {$chain_best eq "" || $length < $chain_best} {
      set chain_best $length
    }
    if {$best eq "" || $length < [lindex $best 0]} {
      set best [list $length $chain $order]
    }
  }
  puts "ECO scan: chain $chain takes the new flops over [expr {$chain_best / double($dbu)}] um at best"
}
lassign $best length chain order
set from [$block findInst [lindex $last($chain) 0]]
set sink [::eco_scan_sink [lindex $header($chain) 1]]
if {[$sink getNet] ne [[$from findITerm Q] getNet]} {
  error "the scan gate of chain $chain is not driven by [lindex $last($chain) 0]"
}
puts "ECO scan: chain $chain, [expr {$length / double($dbu)}] um from [$from getName] through the new flops to the scan gate"

# LOCKUP LATCH
# Where the chain's last flop is on another tree than the new flops, which take core_clk, a latch
# that is transparent while the launching clock is low goes between them, as the stitch builds
# it. Its clock comes with the clock step.
set root [::eco_clock_root [$block findNet [::eco_name [lindex [lindex [lindex $::eco_clocks 0] 2] 0]]]]
set previous_net [[$from findITerm Q] getNet]
set added_lines {}
if {[lindex $last($chain) 1] ne $root} {
  set name "scan_lockup_${chain}_$lockups"
  set latch [odb::dbInst_create $block [$db findMaster $::plan_scan_lockup] $name]
  lassign $::plan_scan_tie_high tie_cell tie_pin
  set tie [odb::dbInst_create $block [$db findMaster $tie_cell] "${name}_tie"]
  set tie_net [odb::dbNet_create $block "${name}_tie_net"]
  [$tie findITerm $tie_pin] connect $tie_net
  [$latch findITerm RESET_B] connect $tie_net
  [$latch findITerm D] connect $previous_net
  set previous_net [odb::dbNet_create $block "${name}_q"]
  [$latch findITerm Q] connect $previous_net
  foreach inst [list $latch $tie] {
    $inst setLocation [[$from getBBox] xMin] [[$from getBBox] yMin]
    $inst setPlacementStatus PLACED
    ::eco_note cell [$inst getName]
  }
  ::eco_note net [$tie_net getName]
  lappend added_lines "  lockup $name [lindex $last($chain) 1] -> $root"
  puts "ECO scan: lockup latch $name from [lindex $last($chain) 1] to $root"
}

# STITCH
# Each new flop takes its scan enable from the nearest flop on the chains that has room.
set scan_enable_nets {}
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if {$enable ne "NULL" && [$enable getNet] ne "NULL" && [lsearch -exact $flops $inst] < 0} {
    lappend scan_enable_nets [list [::eco_center $inst] [$enable getNet]]
  }
}
foreach flop $order {
  set point [::eco_center $flop]
  set nearest ""
  foreach entry $scan_enable_nets {
    lassign $entry place net
    if {[::eco_loads $net] >= $::eco_fanout_limit} {
      continue
    }
    set distance [::eco_distance $point $place]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $net]
    }
  }
  set enable_net [lindex $nearest 1]
  [$flop findITerm SCE] connect $enable_net
  [$flop findITerm SCD] connect $previous_net
  ::eco_note net [$previous_net getName]
  ::eco_note net [$enable_net getName]
  set previous_net [[$flop findITerm Q] getNet]
  lappend added_lines "  [$flop getName] $root"
}
::eco_note net [[$sink getNet] getName]
$sink disconnect
$sink connect $previous_net
::eco_note scan_gate [[$sink getInst] getName]
::eco_note net [$previous_net getName]
global_connect

# CHAIN RECORD
# Release 1.2's record with this chain's new length, its latch and its new flops at its end.
set first [lsearch -regexp $record "^chain $chain "]
set end [lsearch -start [expr {$first + 1}] -regexp $record {^chain }]
if {$end < 0} {
  set end [llength $record]
}
set record [linsert $record $end {*}$added_lines]
set length [expr {[lindex $header($chain) 2] + [llength $flops]}]
lset record $first "chain $chain [lindex $header($chain) 0] [lindex $header($chain) 1] $length"
set handle [open $::env(ECO_CHAINS_OUT) w]
puts $handle [join $record "\n"]
close $handle
puts "ECO scan: chain $chain from [lindex $header($chain) 0] to [lindex $header($chain) 1] now has $length flops"

write_db $::env(ECO_OUT_DB)
::eco_write_changes $::env(ECO_CHANGES)
