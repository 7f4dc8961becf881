foreach lef $::env(NETLIST_LEFS) {
  read_lef $lef
}
read_def $::env(NETLIST_DEF)
set block [ord::get_db_block]

# CELLS LEFT OUT
# Only layout cells with no pin on a signal net stay out: core and pad fillers, corners, and the
# bond pads of supply pads. The stock final netlist also drops the antenna diodes, by their LEF
# class, though each one loads a signal net and the extraction names its pin.
set layout_classes {CORE_SPACER CORE_FEEDTHRU CORE_WELLTAP PAD_SPACER COVER COVER_BUMP RING ENDCAP*}
set left_out {}
set removed {}
set written 0
foreach inst [$block getInsts] {
  set on_signal 0
  foreach terminal [$inst getITerms] {
    set net [$terminal getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      set on_signal 1
      break
    }
  }
  set type [[$inst getMaster] getType]
  set layout_only 0
  foreach class $layout_classes {
    if {[string match $class $type]} {
      set layout_only 1
    }
  }
  if {$on_signal || !$layout_only} {
    incr written
    continue
  }
  dict incr left_out [[$inst getMaster] getName]
  lappend removed $inst
}

# The instances are taken out of this session's copy of the layout only, so both netlists hold
# the same cells. Nothing is written back.
foreach inst $removed {
  odb::dbInst_destroy $inst
}

# NETLISTS
write_verilog $::env(NETLIST_OUT)
write_verilog -include_pwr_gnd $::env(NETLIST_PG_OUT)

set diodes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
    incr diodes
  }
}
puts "netlist: [$block getName], $written cells, $diodes of them antenna diodes"
dict for {master count} $left_out {
  puts "netlist: left out $count $master"
}
