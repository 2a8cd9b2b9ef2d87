set mode $::env(TIMING_MODE)
set label $::env(TIMING_LABEL)
set out [open $::env(TIMING_OUT) w]
proc say { text } {
  puts $::out $text
  puts $text
}

set_thread_count $::env(TIMING_THREADS)
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(TIMING_DB)

# mode constraints, with the BIST result exceptions applied to the swapped flops
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_RC)
source flow/sdc_exceptions.tcl

# the timer takes extracted parasitics only through a SPEF file
set spef $::env(TIMING_SPEF)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef

proc slack_of { paths } {
  if { [llength $paths] == 0 } {
    return "none"
  }
  return [format "%.1f" [expr { [[lindex $paths 0] slack] * 1e12 }]]
}

say [format "%-8s %-7s worst setup %7.1f ps (slow) %7.1f ps (fast)  hold %7.1f ps (slow) %7.1f ps (fast)" $mode $label \
       [expr { [worst_slack -max -corner slow] }] [expr { [worst_slack -max -corner fast] }] \
       [expr { [worst_slack -min -corner slow] }] [expr { [worst_slack -min -corner fast] }]]

# the paths that the ECO changed: into the peak_fullness flops, and from the
# register block's flops that the decode reads
set peak [get_cells u_rate_control.peak_fullness*]
set decoded [get_cells {u_reg_block.state* u_reg_block.ar_full* u_reg_block.aw_full* u_reg_block.w_full* u_reg_block.aw_word*}]
if { [llength $peak] != 15 || [llength $decoded] != 15 } {
  utl::error FLW 990 "expected 15 peak_fullness flops and 15 decoded flops, found [llength $peak] and [llength $decoded]"
}
foreach corner {slow fast} {
  set into_peak_setup [slack_of [find_timing_paths -path_delay max -corner $corner -to $peak]]
  set into_peak_hold [slack_of [find_timing_paths -path_delay min -corner $corner -to $peak]]
  set decode_setup [slack_of [find_timing_paths -path_delay max -corner $corner -from $decoded -to $peak]]
  set decode_hold [slack_of [find_timing_paths -path_delay min -corner $corner -from $decoded -to $peak]]
  say [format "%-8s %-7s %-4s into peak_fullness setup %s ps hold %s ps; from the decoded flops setup %s ps hold %s ps" \
         $mode $label $corner $into_peak_setup $into_peak_hold $decode_setup $decode_hold]
}
close $out
