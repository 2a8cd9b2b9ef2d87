foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# a DEF read with the platform's LEF has no via resistance, so the cuts take
# the values of the timing session that wrote it
foreach {layer ohms} $::env(CUT_RESISTANCE) {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
