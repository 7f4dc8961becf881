# PARTITION INSERTION
# The partition's slow view gives its insertion as clock tree path tables against the slew at its
# pin. Its registers follow the pin by the latest sink, the max_clock_tree_path arc, which is what
# the top's registers are balanced to. The min arc is the partition's SRAM clock pins, which hang
# nearer the root on purpose (SRAM_CLOCK_LEVELS), so the mean of both arcs lay 0.3 to 0.4 ns
# before the registers.
proc ::view_insertion {lib_file slew} {
  set text [read [set handle [open $lib_file]]]
  close $handle
  set total 0.0
  foreach kind {max_clock_tree_path} {
    set pattern [string map [list KIND $kind] {timing_type : KIND;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"}]
    regexp $pattern $text -> template values
    set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]+)"}]
    regexp $pattern $text -> index
    set index [split $index ,]
    set values [split $values ,]
    set value [lindex $values end]
    for {set i 1} {$i < [llength $index]} {incr i} {
      set upper [lindex $index $i]
      if {$slew <= $upper} {
        set lower [lindex $index [expr {$i - 1}]]
        set share [expr {($slew - $lower) / ($upper - $lower)}]
        set value [expr {[lindex $values [expr {$i - 1}]] + $share * ([lindex $values $i] - [lindex $values [expr {$i - 1}]])}]
        break
      }
    }
    set total [expr {$total + $value}]
  }
  return $total
}

# REGISTERS BEHIND A CLOCK NET
proc ::tap_registers {net} {
  set pins {}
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
      } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
        lappend pending [[$inst findITerm X] getNet]
      } elseif {[string match sg13g2_inv_* $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] in {CLK GATE_N}} {
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $pins
}

# A falling-edge register's clock pin rises half a period after the others, behind its inverter,
# so any pin more than 5 ns from the median is left out of the mean.
proc ::mean_arrival {pins} {
  set arrivals {}
  foreach pin $pins {
    lappend arrivals [get_property [get_pins $pin] arrival_max_rise]
  }
  set median [lindex [lsort -real $arrivals] [expr {[llength $arrivals] / 2}]]
  set total 0.0
  set count 0
  foreach arrival $arrivals {
    if {abs($arrival - $median) <= 5.0} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  return [expr {$total / $count}]
}
