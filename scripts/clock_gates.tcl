# mean clock arrival behind each RTL clock gate against the ungated registers
# of its clock, at one corner
foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_def $::env(DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(LAYER_RC)
set_propagated_clock [all_clocks]
if { $::env(ROUTED) } {
  set spef [file rootname $::env(REPORT)]_$::env(CORNER).spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
} else {
  estimate_parasitics -placement
}
source $::env(FLOW_DIR)/clock_balance.tcl

set block [ord::get_db_block]
set stream [open $::env(REPORT) a]
set gates [rtl_clock_gates $block]
if { [llength $gates] == 0 } {
  puts $stream [format "%-5s no RTL clock gate found" $::env(CORNER)]
  close $stream
  exit 1
}
set failed 0
foreach { clock_net members } [gates_by_root $block $gates] {
  set reference [ungated_sinks $block $clock_net]
  if { [llength $reference] == 0 } {
    puts $stream [format "%-5s %-28s no ungated register" $::env(CORNER) [$clock_net getName]]
    incr failed
    continue
  }
  set ungated_mean [sink_mean $reference arrival_max_rise]
  puts $stream [format "%-5s %-28s sinks %5d  mean %6.1f ps" $::env(CORNER) "ungated on [$clock_net getName]" \
    [llength $reference] $ungated_mean]
  foreach gate $members {
    set sinks [gated_sinks $gate]
    if { [llength $sinks] == 0 } {
      puts $stream [format "%-5s %-28s no register behind the gate" $::env(CORNER) [$gate getName]]
      incr failed
      continue
    }
    set mean [sink_mean $sinks arrival_max_rise]
    puts $stream [format "%-5s %-28s sinks %5d  mean %6.1f ps  offset %+6.1f ps" $::env(CORNER) [$gate getName] \
      [llength $sinks] $mean [expr { $mean - $ungated_mean }]]
  }
}
close $stream
exit [expr { $failed > 0 }]
