# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VDD -pin_pattern {^vdd$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VSS -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STRAP OFFSET
# A TopMetal1 strap that straddles a FIFO SRAM's edge puts its rail via stacks beside the ends of
# the SRAM grid's Metal5 straps, which left 20 TopVia1 cut faults at the east SRAMs' edges. The
# straps are shifted from the 18.9 um offset in steps of one site until no SRAM edge lies under a
# strap or within 1 um of one. The SRAMs of a band stand only 20 um apart, so a pair can't keep
# clear of the edges as a whole, as it does in the partition.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set sram_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SRAM)} {
    set box [$inst getBBox]
    lappend sram_edges [expr {[$box xMin] / double($dbu) - $core_x}] [expr {[$box xMax] / double($dbu) - $core_x}]
  }
}
set pitch 75.6
set strap_width 6.0
set clearance 1.0
for {set offset 18.9} {$offset < 18.9 + $pitch} {set offset [expr {$offset + 0.48}]} {
  set clear 1
  foreach edge $sram_edges {
    foreach strap_start [list [expr {$offset - 3.0}] [expr {$offset + 9.0}]] {
      set position [expr {fmod($edge - $strap_start + 100 * $pitch, $pitch)}]
      if {$position < $strap_width + $clearance || $position > $pitch - $clearance} {
        set clear 0
      }
    }
  }
  if {$clear} {
    break
  }
}
if {!$clear} {
  error "no TopMetal1 strap offset keeps clear of the SRAM edges $sram_edges"
}
puts "TopMetal1 straps at offset [format %.2f $offset] um"

# TOP GRID
# A TopMetal1 and TopMetal2 core ring, fed by the supply pads, within the 18 to 20 um between the
# core and the pads. Metal1 rails and TopMetal1 straps serve the top's own regions; the TopMetal2
# straps cross the whole die and join each partition's TopMetal1 pins. The ring's TopMetal2 sides
# run the width of the core side by side, and the kit's rule TM2.bR asks 5.0 um between TopMetal2
# lines over a run of 50 um where one of them is wider than 5.0 um. Two 6.0 um lines 5.0 um apart
# don't fit in the 18.7 um north of the core, so the TopMetal2 sides are 5.0 um wide and 5.0 um
# apart (17.5 um with the core offset); the TopMetal1 sides, where no such rule applies, stay
# 6.0 um wide and 2.0 um apart.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_ring -grid top -layers {TopMetal1 TopMetal2} -widths {6.0 5.0} -spacings {2.0 5.0} -core_offsets 2.5 \
  -connect_to_pads
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid top -layer TopMetal1 -width 6.0 -pitch $pitch -offset $offset -spacing 6.0 -extend_to_core_ring
add_pdn_stripe -grid top -layer TopMetal2 -width 6.0 -pitch 75.6 -offset 18.9 -spacing 6.0 -extend_to_core_ring
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# PARTITIONS
define_pdn_grid -name partitions -macro -cells demod -voltage_domains CORE
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# FIFO SRAMS
# The top has no Metal5 grid, so each SRAM gets Metal5 straps across its upright Metal4 supply
# stripes, joined up to the TopMetal1 straps above it.
define_pdn_grid -name sram -macro -cells $::env(SRAM) -voltage_domains CORE -halo 2.0
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 20.0 -offset 4.0 -spacing 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
