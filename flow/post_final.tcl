source $::env(FLOW_DIR)/timing_summary.tcl
write_timing_summary $::env(ROUTE_DIR)/timing_final.txt
report_checks -path_delay max -corner slow -group_path_count 5 > $::env(ROUTE_DIR)/setup_final_slow.txt
report_checks -path_delay min -corner fast -group_path_count 5 > $::env(ROUTE_DIR)/hold_final_fast.txt

source $::env(FLOW_DIR)/unloaded_cells.tcl
