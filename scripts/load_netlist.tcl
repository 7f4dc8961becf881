read_db $::env(LOAD_DB)

# CELLS WITH A SIGNAL PIN
# The flow's netlist leaves out the cells whose LEF class marks them as layout only, among them
# the bond pads (COVER) and the antenna diodes (CORE ANTENNACELL), although the diodes have a
# Liberty view. The extraction keeps their pins as nodes of the nets. Only cells with no signal
# pin at all (fill, decap, pad fillers) are left out here, so that every node has its pin.
set no_signal {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal 0
    foreach terminal [$master getMTerms] {
      if {[$terminal getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {!$signal} {
      lappend no_signal [$master getName]
    }
  }
}
write_verilog -remove_cells $no_signal $::env(LOAD_NETLIST)
set out [open $::env(LOAD_NETLIST).removed w]
puts $out [join $no_signal \n]
close $out

# NETS WITHOUT WIRES
# A pad's net joins the port, the pad cell and its bond pad by abutment, so the database holds
# no wire for it. Listed here for the extraction's reading.
set out [open $::env(LOAD_NETLIST).unrouted w]
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL" || [llength [$net getSWires]]} {
    continue
  }
  set pads 0
  set others 0
  foreach terminal [$net getITerms] {
    if {[regexp {^(PAD|COVER)} [[[$terminal getInst] getMaster] getType]]} {
      incr pads
    } else {
      incr others
    }
  }
  if {$pads && !$others && [llength [$net getBTerms]]} {
    puts $out [$net getName]
  }
}
close $out
