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

  # The constraints are those of the routed level at this corner, with its clocks propagated
  # and the mean clock arrivals written as figures. The parasitics are read again after them,
  # as sign-off reads them.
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

# SETUP CHECKS
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -no_input_delay -no_output_delay \
  -loops -generated_clocks
foreach line [split [sta::redirect_string_end] \n] {
  if {$line ne ""} {
    puts $out "check_setup $line"
  }
}

# CLOCKS
sta::redirect_string_begin
report_clock_properties
set report [sta::redirect_string_end]
puts $report
foreach line [split $report \n] {
  set fields [regexp -all -inline {\S+} $line]
  if {![llength $fields] || [set clock [get_clocks -quiet [lindex $fields 0]]] eq ""} {
    continue
  }
  set state [expr {[get_property $clock is_propagated] ? "propagated" : "ideal"}]
  set sources [join [lmap pin [get_property $clock sources] {get_full_name $pin}] +]
  puts $out "clock $fields $state $sources"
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
