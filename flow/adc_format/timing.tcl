source $::env(FLOW_DIR)/adc_format/common.tcl
::eco_read_timing $::env(TIMING_DB) $::env(TIMING_SPEF) $::env(TIMING_LABEL)

# SLACK
# Worst setup and hold at every scene, and the worst paths through the cells that the ECO added.
set handle [open $::env(TIMING_REPORT) w]
foreach scene [sta::scenes] {
  set name [get_name $scene]
  set line [format "ADC_FORMAT timing %s, %-14s setup %7.3f ns, hold %7.3f ns" $::env(TIMING_LABEL) $name \
    [worst_slack -max -scene $name] [worst_slack -min -scene $name]]
  puts $line
  puts $handle $line
}
set new_pins {}
if {$::env(TIMING_CHANGES) ne ""} {
  set block [ord::get_db_block]
  foreach name [dict get [::eco_read_changes $::env(TIMING_CHANGES)] cell] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      lappend new_pins {*}[get_pins -quiet -of_objects [get_cells [$inst getName]]]
    }
  }
}
if {[llength $new_pins] > 0} {
  foreach scene [sta::scenes] {
    set name [get_name $scene]
    foreach kind {max min} {
      set paths [find_timing_paths -through $new_pins -path_delay $kind -scene $name -sort_by_slack]
      foreach path [lrange $paths 0 0] {
        set line [format "ADC_FORMAT timing %s, %-14s new %s %7.3f ns at %s" $::env(TIMING_LABEL) $name \
          [expr {$kind eq "max" ? "setup" : "hold"}] [get_property $path slack] [get_full_name [get_property $path endpoint]]]
        puts $line
        puts $handle $line
      }
    }
  }
}
close $handle
