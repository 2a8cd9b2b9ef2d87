# settings from the environment, set by tools.mk
proc env_list { name } {
  if { [info exists ::env($name)] } {
    return $::env($name)
  }
  return {}
}

set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT_DIR)
set report_dir $::env(SYNTH_REPORT_DIR)

set_thread_count $::env(SYNTH_THREADS)

# libraries: standard cells first, they set the units
read_liberty [env_list SYNTH_LIBS]
read_lef [env_list SYNTH_LEFS]
set_dont_use [env_list SYNTH_DONT_USE]

# registers pair by name with the RTL, so the sign-off logic check can follow them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# units are kept, with optimisation across their borders, so that the name of
# every cell starts with its unit
set units [env_list SYNTH_UNITS]
if { $units ne "" } {
  set_keep_hierarchy -across $units
}

read_rtl -top $top [env_list SYNTH_SOURCES]

# inside synthesis a kept unit is followed by / where the flat netlist has a dot,
# so the constraints, written for the flat netlist, are read from a renamed copy
set stream [open $::env(SYNTH_SDC)]
set constraints [read $stream]
close $stream
foreach unit $units {
  regsub -all -line "(^|\[\\s\{\"\])u_${unit}\\." $constraints "\\1u_${unit}/" constraints
}
set sdc_copy $report_dir/[file tail $::env(SYNTH_SDC)]
set stream [open $sdc_copy w]
puts -nonewline $stream $constraints
close $stream

set sdc_dir [env_list SYNTH_SDC_DIR]
if { $sdc_dir ne "" } {
  read_sdc -read_dir $sdc_dir $sdc_copy
} else {
  read_sdc $sdc_copy
}

# the stages guide the equivalence checker's search for the register relation
file delete -force $report_dir/stages
synthesize -effort [env_list SYNTH_EFFORT] -stages $report_dir/stages

report_results > $report_dir/results.txt
report_cell_usage > $report_dir/cell_usage.txt
report_estimate > $report_dir/estimate.txt
report_checks -path_count 20 > $report_dir/checks.txt
write_register_record $report_dir/registers.tsv
write_netlist -flat -paths $out_dir/$top.v
