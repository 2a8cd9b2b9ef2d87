# openroad links the netlist against the LEFs too; sta reads none
if { [info commands read_lef] ne "" } {
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design slice_encoder
read_spef $::env(SPEF)

# the project's constraints count the port budgets from the built tree
set ::clock_tree_built 1
with_output_to_variable sdc_log { read_sdc $::env(READ_SDC) }
puts -nonewline $sdc_log
set unmatched [regexp -all -line {not found|matched no|matches no} $sdc_log]

with_output_to_variable setup_log { check_setup -verbose }
puts -nonewline $setup_log

# check_setup also lists an endpoint whose only paths start at an unclocked input, such as a reset
# that set_max_delay bounds. Such an endpoint is constrained, so only endpoints without any timed path
# are counted.
set listed {}
set listing 0
foreach line [split $setup_log "\n"] {
  if { [regexp {unconstrained endpoints?\.$} $line] } {
    set listing 1
  } elseif { $listing && [regexp {^  (\S+)$} $line -> name] } {
    lappend listed $name
  } else {
    set listing 0
  }
}
set unconstrained 0
foreach name $listed {
  set object [get_pins -quiet $name]
  if { $object eq "" } {
    set object [get_ports -quiet $name]
  }
  set timed 0
  foreach end [find_timing_paths -to $object -path_delay max] {
    if { [string is double -strict [get_property $end slack]] } {
      set timed 1
    }
  }
  if { !$timed } {
    puts "unconstrained: $name"
    incr unconstrained
  }
}
puts "check_setup lists [llength $listed] endpoints, [expr { [llength $listed] - $unconstrained }] of them bounded by path delays"

report_checks -path_delay max -format end -group_path_count 5 -digits 2
report_checks -path_delay min -format end -group_path_count 5 -digits 2

set setup [format %.2f [worst_slack -max]]
set hold [format %.2f [worst_slack -min]]
puts "readback $::env(MODE) $::env(CORNER) $::env(SDC_KIND) unmatched $unmatched unconstrained $unconstrained setup $setup hold $hold"
exit 0
