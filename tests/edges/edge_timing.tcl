# static timing of the clk to clk_reg transfers that the directed edge test
# asserts, on the routed netlist: every hold check must be met, so that each
# clk_reg register takes the value from before the shared edge

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design slice_encoder
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)

set out [open $::env(OUT) w]
set failed 0
foreach { name from to } {
  pairs_dropped {u_pixel_input.event_dropped_pairs*} {u_reg_block.event_dropped_pairs_q*}
  peak_fullness {u_rate_control.peak_fullness*} {u_reg_block.s_axi_rdata*}
} {
  set from_pins [get_pins -quiet -of_objects [get_cells $from] -filter "direction == output"]
  set to_pins [get_pins -quiet -of_objects [get_cells $to] -filter "direction == input"]
  if { [llength $from_pins] == 0 || [llength $to_pins] == 0 } {
    puts $out "FAIL $name: no register matches $from or $to"
    incr failed
    continue
  }
  foreach { kind delay } { hold min setup max } {
    set paths [find_timing_paths -path_delay $delay -from $from_pins -to $to_pins -group_path_count 1000 \
      -endpoint_path_count 1 -sort_by_slack]
    if { [llength $paths] == 0 } {
      puts $out "FAIL $name $kind: no timed path"
      incr failed
      continue
    }
    set worst [lindex $paths 0]
    set launch [get_name [get_property $worst startpoint_clock]]
    set capture [get_name [get_property $worst endpoint_clock]]
    set slack [get_property $worst slack]
    set status PASS
    if { $launch ne "clk" || $capture ne "clk_reg" || $slack < 0 } {
      set status FAIL
      incr failed
    }
    puts $out [format "%s %s %s %s: %d paths, worst %.1f ps from %s on %s to %s on %s" $status $name \
      $::env(CORNER) $kind [llength $paths] $slack [get_full_name [get_property $worst startpoint]] $launch \
      [get_full_name [get_property $worst endpoint]] $capture]
    report_checks -path_delay $delay -from [get_property $worst startpoint] -to [get_property $worst endpoint] \
      -format full_clock_expanded -digits 1 >> $::env(OUT).paths
  }
}
close $out
puts [exec cat $::env(OUT)]
exit [expr { $failed > 0 }]
