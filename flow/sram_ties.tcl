# SRAM TIES
# The SRAMs' constant inputs (the BIST port, port B's write side, the byte masks, the delay pins,
# and in the partition a few unused address and data bits) number 1,016 at the top and 522 in a
# partition, and the stock flow gives each its own tie cell.
# Here, before legalization, each SRAM's pins of one value are taken in order along its edge, and
# up to 8 of them (the kit's fanout limit) within a span share one tie; pins of other nets may lie
# between them. The other ties go with their nets. The shared nets are set dont_touch, since the
# later timing repairs would otherwise give every pin its own tie again.
#
# Pins that share a tie are joined at the SRAM's edge, often on Metal2 from pin to pin, before the
# tie or a diode joins them. The kit's antenna rules then count the SRAM's own wire behind every pin
# of the group against a gate that one pin reaches: eight tied address and BIST address pins read
# 345 against 200 (run 91), and a group of three whose own metal summed to 223 times one pin's gate
# area read 213 in the router's check (run 92 trial). So a group also ends before the metal that
# the SRAM's view gives its pins (ANTENNAPARTIALMETALAREA), summed, exceeds 100 times the smallest
# gate area among them (ANTENNAGATEAREA), half the rule's limit, which leaves the other half to
# the route: an address pin (8.8 to 17.0 um2 on 0.2 um2) keeps a tie of its own, five data pins
# (2.9 to 4.1 um2) share one, and eight byte-mask pins (0.7 to 1.8 um2) still do.
#
# Global placement also spreads the ties, and at the top legalization then dropped them into the
# columns, up to 1.4 mm from their pins, where 470 of their nets crowded the north band and the
# east column. Each kept tie goes beside its group's pins, just outside the SRAM's halo, before
# legalization. A fenced band keeps out every cell of no group, so a tie that lands in one joins
# the band's group.
source $::env(PLAN_TCL)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tie_fanout 8
set tie_ratio 100.0
# The span is 40 um unless the level sets SRAM_TIE_SPAN_UM.
set tie_span [expr {([info exists ::env(SRAM_TIE_SPAN_UM)] ? $::env(SRAM_TIE_SPAN_UM) : 40) * $dbu}]
foreach macro $::plan_macros {
  lassign $macro name x y orientation halo
  set ::sram_halo([string map {\\ {}} $name]) [expr {round([lindex $halo 1] * $dbu)}]
}

# The metal and gate area of each SRAM pin's own wire, from the SRAM's LEF.
set sram_lef ""
foreach lef $::env(ADDITIONAL_LEFS) {
  if {[file tail $lef] eq "$::env(SRAM).lef"} {
    set sram_lef $lef
  }
}
if {$sram_lef eq ""} {
  error "SRAM ties: no LEF of $::env(SRAM) in ADDITIONAL_LEFS"
}
set lef_file [open $sram_lef]
set pin_name ""
foreach line [split [read $lef_file] "\n"] {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
    set pin_name $name
    set pin_metal($name) 0.0
  } elseif {$pin_name ne "" && [regexp {^\s*ANTENNAPARTIALMETALAREA\s+(\S+)} $line -> area]} {
    set pin_metal($pin_name) [expr {$pin_metal($pin_name) + $area}]
  } elseif {$pin_name ne "" && [regexp {^\s*ANTENNAGATEAREA\s+(\S+)} $line -> area]} {
    set pin_gate($pin_name) [expr {[info exists pin_gate($pin_name)] ? min($area, $pin_gate($pin_name)) : $area}]
  }
}
close $lef_file

# Each tie whose only load is one SRAM pin, listed under the SRAM and the tie's cell.
set found 0
array set pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_tie* $master]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal]} {
      continue
    }
    set loads {}
    foreach load [$net getITerms] {
      if {[$load getInst] ne $inst} {
        lappend loads $load
      }
    }
    if {[llength $loads] != 1 || [llength [$net getBTerms]] != 0} {
      continue
    }
    set load [lindex $loads 0]
    set sram [$load getInst]
    if {[[$sram getMaster] getName] ne $::env(SRAM)} {
      continue
    }
    lassign [$load getAvgXY] ok x y
    if {!$ok} {
      error "SRAM ties: no place for pin [[$load getMTerm] getName] of [$sram getName]"
    }
    lappend pins([$sram getName],$master) [list $x $y $inst $net $load]
    incr found
  }
}

set kept 0
set removed 0
foreach key [lsort [array names pins]] {
  set sram [$block findInst [lindex [split $key ,] 0]]
  set box [$sram getBBox]
  set halo $::sram_halo([string map {\\ {}} [$sram getName]])
  # Groups along the edge: a new group starts at the fanout limit, past the span, or where the
  # pins' own metal would exceed tie_ratio times the group's smallest gate area.
  set groups {}
  set group {}
  set group_metal 0.0
  set group_gate 0.0
  foreach pin [lsort -integer -index 0 $pins($key)] {
    set pin_name [[[lindex $pin 4] getMTerm] getName]
    if {![info exists pin_gate($pin_name)] || $pin_gate($pin_name) <= 0.0} {
      error "SRAM ties: no antenna gate area for pin $pin_name in $sram_lef"
    }
    set metal [expr {$group_metal + $pin_metal($pin_name)}]
    set gate [expr {[llength $group] ? min($group_gate, $pin_gate($pin_name)) : $pin_gate($pin_name)}]
    if {[llength $group] > 0 && ([llength $group] == $tie_fanout || [lindex $pin 0] - [lindex $group 0 0] > $tie_span
                                 || $metal > $tie_ratio * $gate)} {
      lappend groups $group
      set group {}
      set metal $pin_metal($pin_name)
      set gate $pin_gate($pin_name)
    }
    lappend group $pin
    set group_metal $metal
    set group_gate $gate
  }
  lappend groups $group
  foreach group $groups {
    lassign [lindex $group 0] x0 y0 keeper keeper_net
    set sum 0
    foreach pin $group {
      lassign $pin x y inst net load
      incr sum $x
      if {$inst eq $keeper} {
        continue
      }
      $load disconnect
      $load connect $keeper_net
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
    set x [expr {$sum / [llength $group]}]
    if {$y0 < ([$box yMin] + [$box yMax]) / 2} {
      set y [expr {[$box yMin] - $halo - [[$keeper getMaster] getHeight]}]
    } else {
      set y [expr {[$box yMax] + $halo}]
    }
    $keeper setLocation $x $y
    $keeper_net setDoNotTouch 1
    foreach region_group [$block getGroups] {
      set region [$region_group getRegion]
      if {$region eq "NULL"} {
        continue
      }
      foreach area [$region getBoundaries] {
        if {$x >= [$area xMin] && $x < [$area xMax] && $y >= [$area yMin] && $y < [$area yMax]} {
          $region_group addInst $keeper
        }
      }
    }
    incr kept
  }
}
if {$found == 0} {
  error "SRAM ties: no tie with an SRAM pin as its only load"
}
puts "SRAM ties: $found pins, $kept ties kept beside their pins, $removed removed"
