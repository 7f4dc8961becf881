proc fail {message} {
  puts "handoff_sdc: $::env(HANDOFF_SDC_NAME): $message"
  exit 1
}

# CONSTRAINTS
set corner $::env(HANDOFF_SDC_CORNER)
set source [open $::env(HANDOFF_SDC_SOURCE)]
set lines [split [read $source] \n]
close $source
if {[lindex $lines end] eq ""} {
  set lines [lrange $lines 0 end-1]
}
set measured [expr {[lsearch -regexp $lines {\[at_mean_arrival }] >= 0}]

# SESSION
# Only constraints that ask for a mean clock arrival need the layout. They are read as sign-off
# reads them, with the final database, the corner's hand-off parasitics and a built clock tree.
# The parasitics are read again after the constraints, because a load that is set once an
# arrival has been asked for is timed only after that.
if {$measured} {
  foreach library $::env(HANDOFF_SDC_LIBERTY) {
    read_liberty $library
  }
  read_db $::env(HANDOFF_SDC_DB)
  read_spef $::env(HANDOFF_SDC_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(HANDOFF_SDC_SOURCE)
  foreach clock [all_clocks] {
    set_propagated_clock $clock
  }
  read_spef $::env(HANDOFF_SDC_SPEF)
}

# CLOCK ARRIVALS
# Each budget that counts from the mean clock arrival names the register nearest the mean as
# its reference pin. The timer adds that pin's late clock arrival to every -max delay and its
# early arrival to every -min delay, for inputs and outputs alike, so both arrivals are kept.
proc arrivals {variable clock} {
  set words [set ::$variable]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    fail "$variable is '$words', with no reference pin: the clock tree is missing"
  }
  set pin [lindex $words [expr {$at + 1}]]
  set carried [lmap other [get_property $pin clocks] {get_name $other}]
  if {$carried ne [list $clock]} {
    fail "[get_full_name $pin] carries the clocks {$carried}, not $clock alone"
  }
  set rise [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
  set late [expr {[get_property $pin arrival_max_rise] - $rise}]
  set early [expr {[get_property $pin arrival_min_rise] - $rise}]
  return [list [get_full_name $pin] [format %.6f $late] [format %.6f $early]]
}

# REWRITE
if {$measured} {
  set written [list \
    "# Written by flow/handoff_sdc.tcl from $::env(HANDOFF_SDC_NAME), the final database and the" \
    "# $corner corner's hand-off parasitics. Do not edit: make handoff writes it again."]
} else {
  set written [list \
    "# Written by flow/handoff_sdc.tcl for the $corner corner as a copy of $::env(HANDOFF_SDC_NAME)," \
    "# which needs no figures of the layout. Do not edit: make handoff writes it again."]
}
lappend written ""
set resolved {}
set sourced 0
set number {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?}
foreach line $lines {
  if {[regexp {^\s*source\s+\S*sdc\.tcl\s*$} $line]} {
    set sourced 1
    continue
  }
  if {[regexp {^(\s*)set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> indent variable clock]} {
    lassign [arrivals $variable $clock] pin late early
    dict set resolved $variable [list $late $early]
    lappend written \
      "${indent}# At the $corner corner the register nearest the mean arrival of $clock is" \
      "${indent}# $pin, which the clock reaches" \
      "${indent}# $late ns late and $early ns early in the final layout." \
      "${indent}set $variable {-clock $clock}" \
      "${indent}set ${variable}_late $late" \
      "${indent}set ${variable}_early $early"
    continue
  }
  set pattern "^(\\s*)(set_input_delay|set_output_delay)\\s+\\{\\*\\}\\\$(\\w+)\\s+(-max|-min)\\s+($number)\\s+(.*)\$"
  if {[regexp $pattern $line -> indent command variable side value rest] && [dict exists $resolved $variable]} {
    set arrival [expr {$side eq "-max" ? "late" : "early"}]
    set sign [expr {$command eq "set_input_delay" ? "+" : "-"}]
    lappend written "$indent$command {*}\$$variable $side \[expr {$value $sign \$${variable}_$arrival}\] $rest"
    continue
  }
  if {[regexp {at_mean_arrival|mean_clock_arrival|clock_arrival::|sdc\.tcl} $line]} {
    fail "line not understood: $line"
  }
  foreach variable [dict keys $resolved] {
    if {[string first "\$$variable" $line] >= 0} {
      fail "line not understood: $line"
    }
  }
  lappend written $line
}
if {[dict size $resolved] && !$sourced} {
  fail "the mean arrival is asked for without the helper being sourced"
}

set output [open $::env(HANDOFF_SDC_OUTPUT) w]
puts $output [join $written \n]
close $output
puts "handoff_sdc: $::env(HANDOFF_SDC_NAME) at $corner, [dict size $resolved] mean arrivals written as figures"
dict for {variable figures} $resolved {
  puts "handoff_sdc:   $variable late [lindex $figures 0] ns, early [lindex $figures 1] ns"
}
