source $::env(FLOW_DIR)/bumps.tcl
source $::env(FLOW_DIR)/spares.tcl

# the mode constraints hold test mode and the memory test by case analysis on
# these buffers' outputs, so repair must neither size nor remove them
foreach name $::env(CASE_ANALYSIS_CELLS) {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst eq "NULL" } {
    utl::error FLW 990 "case analysis cell $name not found"
  }
  $inst setDoNotTouch 1
}
write_def $::env(FLOORPLAN_RESULT_DEF)
