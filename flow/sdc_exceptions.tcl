# BIST result registers towards tck, as in every mode's constraints: the TAP
# reads the pass flag and fail map only after the synchronized done, so the
# path is bounded to one clk period and has no hold check
set bist_result_pattern {u_mbist.bist_pass* u_mbist.bist_fail_map*}
set ::bist_result_bound 900

# a register that the netlist edits after read_sdc (the scan swap destroys
# and creates each flop) takes its exceptions along, so they are applied
# again by name on the registers that stand now
set bist_result [get_cells -quiet $bist_result_pattern]
if { [llength $bist_result] == 0 } {
  utl::error FLW 980 "BIST result exceptions match nothing: no cell matches $bist_result_pattern"
}
set_max_delay $::bist_result_bound -ignore_clock_latency -from $bist_result -to [get_clocks tck]
set_false_path -hold -from $bist_result -to [get_clocks tck]

# each register's worst late path to tck must end on the bound, and none may
# keep a hold check; a path timed against the clocks means the exception is gone
proc check_bist_result_exceptions { cells } {
  set failed {}
  foreach cell $cells {
    set name [get_full_name $cell]
    set late [find_timing_paths -path_delay max -from $cell -to [get_clocks tck]]
    if { [llength $late] == 0 } {
      dict lappend failed $name "no path to tck"
    } elseif { ![[lindex $late 0] is_path_delay] } {
      dict lappend failed $name "timed against the clocks"
    }
    if { [llength [find_timing_paths -path_delay min -from $cell -to [get_clocks tck]]] > 0 } {
      dict lappend failed $name "hold checked"
    }
  }
  if { [dict size $failed] > 0 } {
    set lines [lmap {name reasons} $failed { format "%s (%s)" $name [join $reasons ", "] }]
    utl::error FLW 981 "BIST result exceptions not applied on [dict size $failed] of [llength $cells] registers:\
      [join $lines {; }]"
  }
  puts "bist result exceptions: [llength $cells] registers bounded to $::bist_result_bound towards tck, no hold check"
}

check_bist_result_exceptions $bist_result
