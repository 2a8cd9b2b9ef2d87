# insertion and skew of each clock at one corner, from the clock port to its register clock pins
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
  # the timer takes extracted parasitics only through a SPEF file
  set spef [file rootname $::env(REPORT)]_$::env(CORNER).spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
} else {
  estimate_parasitics -placement
}

set limits {}
foreach item $::env(CLOCK_LIMITS) {
  lassign [split $item :] name insertion skew
  dict set limits $name [list $insertion $skew]
}

# the registers that a generated clock reaches count for it alone, and the
# registers that make clocks (the divider) are roots, not sinks
set claimed {}
foreach clock [get_clocks *] {
  if { [get_property $clock is_generated] } {
    foreach pin [all_registers -clock [get_name $clock] -clock_pins] {
      dict set claimed [get_full_name $pin] [get_name $clock]
    }
  }
}
set roots {}
foreach pattern $::env(CLOCK_ROOTS) {
  foreach cell [get_cells $pattern] {
    lappend roots [get_full_name $cell]
  }
}

set stream [open $::env(REPORT) a]
set failed 0
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set times {}
  set macros {}
  set unreached 0
  foreach pin [all_registers -clock $name -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if { [get_full_name $cell] in $roots
         || ([dict exists $claimed [get_full_name $pin]] && [dict get $claimed [get_full_name $pin]] ne $name) } {
      continue
    }
    # the earlier of the two edges at the pin is the one that the clock's own
    # rising edge launched: the rise at a pin in phase with the clock, the fall
    # at a pin behind an inversion; an arrival is never folded by the half
    # period, so a late tree reads late
    set rise [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    if { $rise eq "" || $fall eq "" } {
      incr unreached
      continue
    }
    set arrival [expr { min($rise, $fall) }]
    if { [string match fakeram* [get_property [get_property $cell liberty_cell] name]] } {
      lappend macros $arrival
    } else {
      lappend times $arrival
    }
  }
  if { [llength $times] == 0 } {
    puts $stream [format "%-5s %-8s no sinks reached" $::env(CORNER) $name]
    if { [dict exists $limits $name] } {
      incr failed
    }
    continue
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
  set verdict ""
  if { [dict exists $limits $name] } {
    lassign [dict get $limits $name] insertion_limit skew_limit
    set ok [expr { $high <= $insertion_limit && $high - $low <= $skew_limit && $unreached == 0 }]
    set verdict [format "limits %s/%s %s" $insertion_limit $skew_limit [expr { $ok ? "PASS" : "FAIL" }]]
    if { !$ok } {
      incr failed
    }
  }
  if { $unreached > 0 } {
    append verdict [format " (%d clock pins without an arrival)" $unreached]
  }
  puts $stream [format "%-5s %-8s sinks %5d  insertion %6.1f to %6.1f ps, mean %6.1f  skew %5.1f ps  %s" \
    $::env(CORNER) $name [llength $times] $low $high $mean [expr { $high - $low }] $verdict]
  if { [llength $macros] > 0 } {
    puts $stream [format "%-5s %-8s macros %4d  insertion %6.1f to %6.1f ps" $::env(CORNER) $name \
      [llength $macros] [tcl::mathfunc::min {*}$macros] [tcl::mathfunc::max {*}$macros]]
  }
}
close $stream
exit [expr { $failed > 0 }]
