set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

foreach iterm $::clock_root_pins {
  $iterm connect $clock_net
}

source $::env(FLOW_DIR)/clock_balance.tcl

# each macro clock gate gets a buffer for the macro's heavy clock pin and
# first joins the nearest net of the tree
set tree_nets [clock_tree_nets $block $clock_net]
set master [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)]
set index 0
foreach gate $::macro_clock_gates {
  set gated [[$gate findITerm GCLK] getNet]
  set feed [odb::dbNet_create $block "macro_clock_$index"]
  $feed setSigType CLOCK
  set buffer [odb::dbInst_create $block $master "macro_clock_buffer_$index"]
  $buffer setLocation {*}[$gate getLocation]
  $buffer setPlacementStatus PLACED
  [$gate findITerm GCLK] disconnect
  [$gate findITerm GCLK] connect $feed
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $gated

  lassign [$gate getLocation] x0 y0
  set nearest ""
  foreach item $tree_nets {
    lassign [[lindex $item 1] getLocation] x y
    set distance [expr { abs($x - $x0) + abs($y - $y0) }]
    if { $nearest eq "" || $distance < [lindex $nearest 0] } {
      set nearest [list $distance [lindex $item 0]]
    }
  }
  [$gate findITerm CLK] connect [lindex $nearest 1]
  incr index
}
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

tap_macro_gates $block $::macro_clock_gates {estimate_parasitics -placement}
balance_register_tree $block {estimate_parasitics -placement}
balance_rtl_gates $block {estimate_parasitics -placement}
detailed_placement

# Legalization and the gates trimmed later move a branch that was trimmed
# first (by up to 25 ps at SS in a trial layout with spare islands), so the
# trim runs once more on the legalized layout
balance_rtl_gates $block {estimate_parasitics -placement}
detailed_placement

global_connect
source $::env(FLOW_DIR)/scan_reorder.tcl

# port budgets now count from the built tree. The memory test's paths to the
# macros are timed beside the functional ones at the same period, else the
# functional repair, which gives spare slack back for power, undoes what the
# capture repair did on them (91 ps short in capture at global route)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/sdc_exceptions.tcl
unset_case_analysis [get_pins $::env(BIST_ACTIVE_PIN)]
estimate_parasitics -placement

repair_timing_helper

# in capture mode the register block runs on clk at the full rate, which the
# functional constraints never ask of it, so its setup is repaired in that mode too
read_sdc $::env(CAPTURE_SDC)
delete_generated_clock [get_clocks clk_reg]
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/sdc_exceptions.tcl
estimate_parasitics -placement
repair_timing_helper -setup -setup_margin $::env(CAPTURE_SETUP_MARGIN)
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/sdc_exceptions.tcl
unset_case_analysis [get_pins $::env(BIST_ACTIVE_PIN)]
estimate_parasitics -placement
repair_timing_helper

detailed_placement
check_placement
estimate_parasitics -placement

file mkdir $::env(CTS_DIR)
source $::env(FLOW_DIR)/timing_summary.tcl
write_timing_summary $::env(CTS_DIR)/timing.txt
report_checks -path_delay max -corner slow -group_path_count 5 > $::env(CTS_DIR)/setup_slow.txt
report_checks -path_delay min -corner fast -group_path_count 5 > $::env(CTS_DIR)/hold_fast.txt
write_def $::env(CTS_DIR)/cts.def
