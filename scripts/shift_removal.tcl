# DESIGN
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(MEASURE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(MEASURE_SPEF) ne ""} {
  set handle [open $::env(MEASURE_SPEF)]
  set text [read $handle]
  close $handle
  foreach {corner scale} $::env(MEASURE_CAPACITANCE_SCALE) {
    set spef_file($corner) $::env(MEASURE_DIR)/routed_$corner.spef
    set handle [open $spef_file($corner) w]
    puts -nonewline $handle [regsub -line {^\*C_UNIT .*$} $text "*C_UNIT $scale PF"]
    close $handle
    read_spef -name routed_$corner $spef_file($corner)
    set ::scene_spef($corner) routed_$corner
  }
  source $::env(FLOW_DIR)/modes.tcl
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef_file($corner)
  }
} else {
  source $::env(FLOW_DIR)/modes.tcl
  estimate_parasitics -placement
}
foreach scene [sta::scenes] {
  set name [get_name $scene]
  puts [format "MEASURE worst %-10s setup %7.3f ns, hold %7.3f ns" $name [worst_slack -max -scene $name] [worst_slack -min -scene $name]]
}
# REMOVAL AT EVERY RESET PIN
set_mode shift
set reset_pins [get_pins -hierarchical */RESET_B]
puts "MEASURE reset pins [llength $reset_pins]"
foreach scene {shift_slow shift_fast} {
  set timed 0
  set missing 0
  set out [open $::env(MEASURE_DIR)/removal_$scene.txt w]
  foreach pin $reset_pins {
    set path [find_timing_paths -path_delay min -to $pin -scene $scene -group_path_count 1]
    if {![llength $path]} {
      puts $out "[get_full_name $pin] none"
      continue
    }
    set path [lindex $path 0]
    set slack [get_property $path slack]
    puts $out [format "%s %.3f %.3f %s" [get_full_name $pin] $slack [get_property $path arrival] [get_full_name [get_property $path startpoint]]]
    incr timed
    if {$slack < 0} {
      incr missing
    }
    if {![info exists worst] || $slack < $worst} {
      set worst $slack
      set worst_pin [get_full_name $pin]
    }
  }
  close $out
  if {![info exists worst]} {
    error "no reset pin is timed in $scene"
  }
  puts [format "MEASURE %s: %d reset pins timed, %d miss removal, worst %.3f ns at %s" $scene $timed $missing $worst $worst_pin]
  unset worst
}
