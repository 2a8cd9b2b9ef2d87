source $::env(FLOW_DIR)/bumps.tcl
source $::env(FLOW_DIR)/spares.tcl
write_def $::env(FLOORPLAN_RESULT_DEF)
