set block [ord::get_db_block]
set db [ord::get_db]
set diode [$db findMaster sg13g2_antennanp]

# HARDENED BLOCK ANTENNAS
# The router's antenna check and repair read a hardened block's pins from its view, which sums the
# block's own metal and gates at each pin, and don't follow the metal and gates inside it. The
# kit's antenna rules, read on the GDS, count a driver or diode only from the metal layer that
# joins it, and an SRAM's view gives its own wire up to 41% of the limit (a ratio of 82 at an
# address pin, against 200). A diode goes beside each input pin of each block that ANTENNA_BLOCKS
# names, clock pins too, and beside each gate that such a block drives; legalization then finds it
# a place near the pin.
# A net held from the repairs (dont_touch) is released only while its diode joins it.
proc ::add_antenna_diode {block diode net x y name} {
  set cell [odb::dbInst_create $block $diode $name]
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$cell findITerm A] connect $net
  $net setDoNotTouch $held
  $cell setLocation [expr {int($x)}] [expr {int($y)}]
  $cell setPlacementStatus PLACED
}

set diodes 0
set counts [dict create]
foreach hardened [$block getInsts] {
  set master [[$hardened getMaster] getName]
  if {[lsearch -exact $::env(ANTENNA_BLOCKS) $master] < 0} {
    continue
  }
  foreach iterm [$hardened getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        error "no pin shape for [$hardened getName]/[[$iterm getMTerm] getName]"
      }
      ::add_antenna_diode $block $diode $net $x $y "antenna_[incr diodes]"
      dict incr counts $master
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        set gate [$load getInst]
        if {![$load isInputSignal] || $gate eq $hardened
            || [lsearch -exact $::env(ANTENNA_BLOCKS) [[$gate getMaster] getName]] >= 0} {
          continue
        }
        lassign [$load getAvgXY] found x y
        if {!$found} {
          lassign [$gate getLocation] x y
        }
        ::add_antenna_diode $block $diode $net $x $y "antenna_[incr diodes]"
        dict incr counts $master
      }
    }
  }
}
global_connect
detailed_placement
dict for {master count} $counts {
  puts "Hardened block antennas: $count diodes at $master"
}
puts "Hardened block antennas: $diodes diodes"
