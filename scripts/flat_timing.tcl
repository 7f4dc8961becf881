source [file join [file dirname [info script]] flat_design.tcl]

# WORST CHECKS
# Recovery and removal end on asynchronous pins, every other check is setup or hold.
set async_pins [dict create]
foreach pin [all_registers -async_pins] {
  dict set async_pins [get_full_name $pin] 1
}
foreach {delay data_check async_check} {max setup recovery min hold removal} {
  set worst [dict create $data_check {} $async_check {}]
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] {
    set endpoint [get_full_name [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    set check [expr {[dict exists $async_pins $endpoint] ? $async_check : $data_check}]
    if {[dict get $worst $check] eq "" || $slack < [lindex [dict get $worst $check] 0]} {
      dict set worst $check [list $slack $endpoint]
    }
  }
  dict for {check entry} $worst {
    if {$entry eq ""} {
      puts $out "check $check none"
    } else {
      puts $out "check $check [format %.4f [lindex $entry 0]] [lindex $entry 1]"
      set target [get_pins -quiet [lindex $entry 1]]
      if {$target eq ""} {
        set target [get_ports [lindex $entry 1]]
      }
      report_checks -path_delay $delay -to $target -format json -digits 4 \
        > [file rootname $::env(FLAT_RESULT)]_$check.json
    }
  }
}
puts $out "tns setup [format %.4f [total_negative_slack -max]]"
puts $out "tns hold [format %.4f [total_negative_slack -min]]"

# EACH RESET
# The pins of one reset are those whose release starts at the same registers and ports, found
# once per net through the arcs that the mode's case analysis leaves enabled.
proc sources_of {pin} {
  set sources {}
  foreach source [get_fanin -to $pin -flat -startpoints_only -trace_arcs enabled] {
    if {[get_full_name $source] ne [get_full_name $pin]} {
      lappend sources [get_full_name $source]
    }
  }
  return [join [lsort -unique $sources] +]
}

proc timed {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

# A synchronizer stage takes a constant, or the stage before it on the same reset, at its data
# pin. Its removal may be left out by the constraints, because the stages resolve the release.
proc synchronizer_stage {pin reset} {
  set cell [get_cells -of_objects $pin]
  set data [get_pins -quiet -of_objects $cell -filter "lib_pin_name == D"]
  if {$data eq ""} {
    return 0
  }
  set sources [sources_of $data]
  if {$sources eq ""} {
    return 1
  }
  if {[llength [split $sources +]] != 1} {
    return 0
  }
  set before [get_cells -of_objects [get_pins $sources]]
  set before_reset [get_pins -quiet -of_objects $before -filter "lib_pin_name == RESET_B"]
  return [expr {$before_reset ne "" && [sources_of $before_reset] eq $reset
                && [sources_of [get_pins -of_objects $before -filter "lib_pin_name == D"]] eq ""}]
}

set groups [dict create]
set sources_of_net [dict create]
foreach pin [all_registers -async_pins] {
  set net [get_full_name [get_nets -of_objects $pin]]
  if {![dict exists $sources_of_net $net]} {
    dict set sources_of_net $net [sources_of $pin]
  }
  dict lappend groups [dict get $sources_of_net $net] $pin
}
dict for {sources pins} $groups {
  set recovery ""
  set removal ""
  set untimed_recovery 0
  set untimed_removal 0
  foreach pin $pins {
    set late [get_property $pin slack_max]
    set early [get_property $pin slack_min]
    if {[timed $late]} {
      if {$recovery eq "" || $late < $recovery} {
        set recovery $late
      }
    } else {
      incr untimed_recovery
      if {$sources ne ""} {
        puts $out "untimed recovery [get_full_name $pin] other"
      }
    }
    if {[timed $early]} {
      if {$removal eq "" || $early < $removal} {
        set removal $early
      }
    } else {
      incr untimed_removal
      if {$sources ne ""} {
        set kind [expr {[synchronizer_stage $pin $sources] ? "synchronizer" : "other"}]
        puts $out "untimed removal [get_full_name $pin] $kind"
      }
    }
  }
  if {$sources eq ""} {
    set sources constant
  }
  puts $out "reset $sources [llength $pins] $untimed_recovery $untimed_removal [expr {$recovery eq "" ? "none" : [format %.4f $recovery]}] [expr {$removal eq "" ? "none" : [format %.4f $removal]}]"
}
puts $out "done"
close $out
