# design rules on the global routes
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental

# capture-mode setup once more on the global routes, as after the tree;
# the functional constraints are read last, so they go on to the next stages.
# Each stage is a new session, so the tree is declared again, else the port
# budgets fall back to the ideal clock and hide 300 ps of input path.
set ::clock_tree_built 1
read_sdc $::env(CAPTURE_SDC)
delete_generated_clock [get_clocks clk_reg]
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/sdc_exceptions.tcl
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing_helper -setup -setup_margin $::env(CAPTURE_SETUP_MARGIN)
detailed_placement
global_route -end_incremental

read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/sdc_exceptions.tcl
unset_case_analysis [get_pins $::env(BIST_ACTIVE_PIN)]
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing_helper {*}$::env(GRT_HOLD_REPAIR_ARGS)
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

file mkdir $::env(ROUTE_DIR)
source $::env(FLOW_DIR)/timing_summary.tcl
write_timing_summary $::env(ROUTE_DIR)/timing_grt.txt
report_checks -path_delay max -corner slow -group_path_count 5 > $::env(ROUTE_DIR)/setup_grt_slow.txt
report_checks -path_delay min -corner fast -group_path_count 5 > $::env(ROUTE_DIR)/hold_grt_fast.txt
