# PORT BUFFERS
# Each port keeps its own buffer through the repair after global routing. In a trial of run 77
# the hold repair had sized the buffer of the flush input into a delay cell, which that repair
# then took out, so that the port drove its two flip-flops directly. Each port's buffer is held.
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  set buffer [[lindex $iterms 0] getInst]
  if {[regexp {^sg13g2_(buf|dlygate)} [[$buffer getMaster] getName]]} {
    $buffer setDoNotTouch 1
  }
}

# ANTENNAS
source $::env(FLOW_DIR)/antennas.tcl
