# DESIGN
foreach lef $::env(FLAT_LEF) {
  read_lef $lef
}
foreach lib $::env(FLAT_LIBERTY) {
  read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design -hier $::env(FLAT_TOP)

# CONSTRAINTS
# The constraints come before the parasitics, so that the board load is on every output before
# the extraction's networks are reduced.
set ::clock_tree_built 1
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_sdc $::env(FLAT_SDC)

# PARASITICS
# The partition's own extraction serves each of its instances. A net that crosses a partition
# pin has its top half in the top's extraction and its inner half in the partition's, and the
# timer joins the two at the pin.
read_spef $::env(FLAT_TOP_SPEF)
foreach instance $::env(FLAT_INSTANCES) {
  read_spef -path $instance $::env(FLAT_PARTITION_SPEF)
}
set out [open $::env(FLAT_RESULT) w]

# ANNOTATION
# A driver without parasitics is accepted only where it drives no load, such as an unused SRAM
# output or a spare tie cell, or where its net has no wire in the layout and was left out of the
# extraction on purpose. Any other gap, and any driver that reaches only part of its loads, is
# written out for the check to fail on.
set unrouted [dict create]
foreach name $::env(FLAT_UNROUTED) {
  dict set unrouted $name 1
}
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
set kind ""
set counts [dict create unannotated 0 partial 0 loaded 0]
set unrouted_seen [dict create]
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
    set kind unannotated
    dict set counts unannotated $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
    set kind partial
    dict set counts partial $count
  } elseif {[regexp {^\s+(\S+)$} $line -> name] && $kind ne ""} {
    set pin [get_pins -quiet $name]
    set net ""
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } else {
      # A port's net takes the port's name, and the open OpenROAD refuses a port in
      # get_nets -of_objects.
      set pin [get_ports -quiet $name]
      if {$pin ne ""} {
        set net [get_nets -quiet $name]
      }
    }
    if {$net ne "" && [dict exists $unrouted [get_full_name $net]] && $kind eq "unannotated"} {
      dict set unrouted_seen [get_full_name $net] 1
      dict incr counts unannotated -1
      continue
    }
    if {$kind eq "partial"} {
      puts $out "annotation_partial $name"
    } elseif {$pin eq ""} {
      puts $out "annotation_unannotated $name not-a-pin"
    } else {
      set loads [expr {[llength [get_fanout -from $pin -flat -pin_levels 1]] - 1}]
      if {$loads > 0} {
        dict incr counts loaded
        puts $out "annotation_unannotated $name $loads"
      }
    }
  }
}
puts $out "annotation [dict get $counts unannotated] [dict get $counts loaded] [dict get $counts partial] [dict size $unrouted_seen]"
