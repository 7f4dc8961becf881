# SRAM TIES
# Global placement spreads the tie cells of the FIFO SRAMs' unused inputs over the partitions, and
# legalization then drops them into the columns, up to 1.4 mm from their pins, where 470 of their
# nets crowded the north band and the east column. Each goes back beside its pin, just outside
# the SRAM's halo, before legalization. A fenced band keeps out every cell of no group, so a tie
# that lands in one joins the band's group.
source $::env(PLAN_TCL)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach macro $::plan_macros {
  lassign $macro name x y orientation halo
  set ::sram_halo([string map {\\ {}} $name]) [expr {round([lindex $halo 1] * $dbu)}]
}

set moved 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal]} {
      continue
    }
    foreach load [$net getITerms] {
      set sram [$load getInst]
      if {[[$sram getMaster] getName] ne $::env(SRAM)} {
        continue
      }
      lassign [$load getAvgXY] found x y
      set box [$sram getBBox]
      set halo $::sram_halo([string map {\\ {}} [$sram getName]])
      if {$y < ([$box yMin] + [$box yMax]) / 2} {
        set y [expr {[$box yMin] - $halo - [[$inst getMaster] getHeight]}]
      } else {
        set y [expr {[$box yMax] + $halo}]
      }
      $inst setLocation $x $y
      foreach group [$block getGroups] {
        set region [$group getRegion]
        if {$region eq "NULL"} {
          continue
        }
        foreach area [$region getBoundaries] {
          if {$x >= [$area xMin] && $x < [$area xMax] && $y >= [$area yMin] && $y < [$area yMax]} {
            $group addInst $inst
          }
        }
      }
      incr moved
      break
    }
  }
}
puts "SRAM ties: $moved moved beside their pins"
