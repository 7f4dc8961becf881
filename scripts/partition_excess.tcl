source [file join [file dirname [info script]] flat_design.tcl]

# PARTITION PINS
foreach instance $::env(FLAT_INSTANCES) {
  set pin [get_pins $instance/core_clk]
  puts $out "pin $instance [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]"
}

# PARTITION FLIP-FLOPS
foreach pin [all_registers -rise_clock [get_clocks core_clk] -clock_pins -edge_triggered] {
  set name [get_full_name $pin]
  foreach instance $::env(FLAT_INSTANCES) {
    if {[string match $instance/* $name]} {
      puts $out "flop $instance [get_property $pin arrival_max_rise]"
    }
  }
}
puts $out "done"
