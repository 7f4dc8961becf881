# PARASITICS
# One corner of a level, extracted from its final database with the kit's pattern rules and the
# cut resistances that sign-off uses. The kit gives one calibrated rule set, so the corner's
# capacitance, to ground and coupling alike, is scaled by its factor after extraction.
read_db $::env(EXTRACT_DB)
foreach {layer ohms} $::env(EXTRACT_CUT_OHMS) {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)

set scale [dict get $::env(EXTRACT_CAPACITANCE_SCALE) $::env(EXTRACT_CORNER)]
if {$scale != 1.0} {
  adjust_rc -cc_factor $scale -gndc_factor $scale
}
write_spef $::env(EXTRACT_SPEF)
puts "extract: $::env(EXTRACT_CORNER), capacitance x $scale"
