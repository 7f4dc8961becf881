source [file join [file dirname [info script]] flat_design.tcl]

# GATE ENABLES
# The worst setup and hold at each clock gate's enable pin, with the tree below the gate built.
foreach cell [get_cells -hierarchical -filter "ref_name == $::env(GATE_CELL)"] {
  set pin [get_pins [get_full_name $cell]/GATE]
  foreach {delay check} {max setup min hold} {
    set path [find_timing_paths -to $pin -path_delay $delay -group_path_count 1]
    if {$path eq ""} {
      puts $out "enable [get_full_name $pin] $check none none"
      continue
    }
    set start [get_full_name [get_property $path startpoint]]
    puts $out "enable [get_full_name $pin] $check [format %.4f [get_property $path slack]] $start"
  }
}
puts $out "done"
