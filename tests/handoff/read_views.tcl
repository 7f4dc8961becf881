# Times one level of the hand-off in one corner and mode, and lists every driver whose net has
# no parasitics with the net's loads.
proc fail {message} {
  puts "error: $message"
  exit 1
}

if {[catch {
  foreach library $::env(READ_LIBERTY) {
    read_liberty $library
  }
  foreach netlist $::env(READ_NETLISTS) {
    read_verilog $netlist
  }
  link_design $::env(READ_TOP)

  # The constraints are those of the routed level, with its clocks propagated. Their port
  # budgets count from the clocks' mean arrival, which needs the parasitics, and their loads
  # are timed only once the parasitics are read again.
  read_spef $::env(READ_SPEF)
  set clock_tree_built 1
  read_sdc $::env(READ_SDC)
  read_spef $::env(READ_SPEF)
} message]} {
  fail $message
}

set out [open $::env(READ_RESULT) w]

# SLACK
foreach {name kind} {setup max hold min} {
  puts $out "slack $name [sta::worst_slack_cmd $kind]"
}

# PARASITICS
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
set kind unannotated
foreach line [split $report \n] {
  set name [string trim $line]
  if {[string match "Found * partially unannotated drivers." $name]} {
    set kind partial
    continue
  }
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set port [get_ports -quiet $name]
  if {$port ne ""} {
    set net [get_nets -quiet [get_full_name $port]]
  } else {
    set net ""
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    }
  }
  if {$net eq ""} {
    puts $out "$kind $name - loads 0 ports 0"
    continue
  }
  set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  set ports [llength [get_ports -quiet [get_full_name $net]]]
  puts $out "$kind $name [get_full_name $net] loads $loads ports $ports"
}
puts $out "done"
close $out
