# TIMING WITH THE TREE
# The port budgets count from the mean clock arrival at the registers, which the constraints find
# only once the tree is built, so they are read again before the repair. Repair then works on
# both modes at once, and the functional mode is left current for the constraints that the stage
# writes.
if {![info exists ::modes_read]} {
  source $::env(FLOW_DIR)/modes.tcl
}

# SRAM CLOCK TAPS
# The SRAMs ask for 0.37 ns of hold at the fast corner, while their read paths have over a
# nanosecond of setup to spare at the slow one. Each SRAM clock pin moves from its leaf net to the
# net some buffers nearer the root, so it is clocked earlier and its address and data pins need
# few hold buffers. A pin moves only to a net that stays within the kit's fanout limit of 8.
if {[info exists ::env(SRAM_CLOCK_LEVELS)] && $::env(SRAM_CLOCK_LEVELS) > 0} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SRAM)} {
      continue
    }
    foreach name {A_CLK B_CLK} {
      set iterm [$inst findITerm $name]
      set net [$iterm getNet]
      for {set level 0} {$level < $::env(SRAM_CLOCK_LEVELS)} {incr level} {
        set driver ""
        foreach candidate [$net getITerms] {
          if {[$candidate isOutputSignal]} {
            set driver [$candidate getInst]
          }
        }
        if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
          break
        }
        set upper [[$driver findITerm A] getNet]
        set loads [llength [$upper getBTerms]]
        foreach candidate [$upper getITerms] {
          if {[$candidate isInputSignal]} {
            incr loads
          }
        }
        if {$loads >= 8} {
          break
        }
        set net $upper
      }
      $iterm disconnect
      $iterm connect $net
      puts "SRAM clock: [$inst getName]/$name on [$net getName], $level levels up"
    }
  }
}

estimate_parasitics -placement
repair_timing_helper
detailed_placement
optimize_mirroring
estimate_parasitics -placement
foreach scene [sta::scenes] {
  set name [get_name $scene]
  puts [format "Worst slack, %s: setup %.3f ns, hold %.3f ns" $name [worst_slack -max -scene $name] [worst_slack -min -scene $name]]
}
