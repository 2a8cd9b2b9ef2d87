# insertion and skew of each clock at one corner, from the clock port to its register clock pins

# a session that stops early must leave no sink file of an earlier layout
set sink_path [file join [file dirname $::env(REPORT)] clock_sinks_$::env(CORNER).txt]
file delete $sink_path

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

# the earlier of the two edges at a clock pin is the one that the clock's own
# rising edge launched: the rise at a pin in phase with the clock, the fall at
# a pin behind an inversion; an arrival is never folded by the half period, so
# a late tree reads late
proc launch_arrival { pin } {
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  if { $rise eq "" || $fall eq "" } {
    return ""
  }
  return [expr { min($rise, $fall) }]
}

# the latest register of a watched clock is named with its branch at SS, a
# warning ahead of the limit and never a failure
set watch {}
foreach item $::env(CLOCK_WATCH) {
  lassign [split $item :] name level
  dict set watch $name $level
}

set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set sink_lines {}
set stream [open $::env(REPORT) a]
set failed 0
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set times {}
  set macros {}
  set unreached 0
  set reached {}
  foreach pin [all_registers -clock $name -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if { [get_full_name $cell] in $roots
         || ([dict exists $claimed [get_full_name $pin]] && [dict get $claimed [get_full_name $pin]] ne $name) } {
      continue
    }
    set arrival [launch_arrival $pin]
    if { $arrival eq "" } {
      incr unreached
      continue
    }
    if { [string match fakeram* [get_property [get_property $cell liberty_cell] name]] } {
      lappend macros $arrival
    } else {
      lappend times $arrival
      set box [[sta::sta_to_db_inst $cell] getBBox]
      lappend sink_lines [format "%s %s %.3f %.3f %.2f %s" [get_full_name $cell] $name \
        [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }] \
        $arrival [get_full_name [get_nets -of_objects $pin]]]
      lappend reached [list $arrival $pin]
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

  # watch line
  if { $::env(CORNER) ne "SS" || ![dict exists $watch $name] } {
    continue
  }
  set level [dict get $watch $name]
  set reached [lsort -real -decreasing -index 0 $reached]
  lassign [lindex $reached 0] arrival pin
  set net [get_nets -of_objects $pin]
  set above 0
  foreach item $reached {
    if { [lindex $item 0] > $level } {
      incr above
    }
  }
  if { $above == 0 } {
    puts $stream [format "%-5s %-8s watch %s ps  none above, latest %s at %.1f ps on %s" \
      $::env(CORNER) $name $level [get_full_name $pin] $arrival [get_full_name $net]]
    continue
  }
  set sources [lmap source [get_property $clock sources] { get_full_name $source }]
  set branch [list [get_full_name $net]]
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if { [llength $driver] != 1 } {
      break
    }
    if { [get_full_name $driver] in $sources } {
      set branch [linsert $branch 0 [get_full_name $driver]]
      break
    }
    set branch [linsert $branch 0 [get_full_name [get_cells -of_objects $driver]]]
    set inputs [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
    if { [llength $inputs] != 1 } {
      break
    }
    set net [get_nets -of_objects $inputs]
    if { $net eq "" } {
      break
    }
  }
  puts $stream [format "%-5s %-8s watch %s ps  %d above, latest %s at %.1f ps, branch %s" \
    $::env(CORNER) $name $level $above [get_full_name $pin] $arrival [join $branch " > "]]
}

set sinks [open $sink_path w]
foreach line $sink_lines {
  puts $sinks $line
}
close $sinks

# each RTL clock gate against its aim: the mean arrival at the registers behind
# it, less the mean at the ungated registers of its branch, as the tree's trim
# reckons it
source $::env(FLOW_DIR)/clock_balance.tcl

proc mean_arrival_of { pins } {
  set arrivals [lsearch -all -inline -not [lmap pin $pins { launch_arrival $pin }] {}]
  if { [llength $arrivals] == 0 || [llength $arrivals] < [llength $pins] } {
    return ""
  }
  return [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
}

proc latest_arrival_of { pins } {
  return [tcl::mathfunc::max {*}[lsearch -all -inline -not [lmap pin $pins { launch_arrival $pin }] {}]]
}

# a branch whose mean is on its aim can still hold far leaves late: the
# latest register behind a gate may lie no more than the tree builder's skew
# target after the mean of that gate's registers
set spread_limit $::env(CLOCK_GATE_SPREAD)

# the trim aims at SS and FF alone; at another corner a branch lands between
# the two, so it takes the wider tolerance
set tolerances {}
foreach item $::env(CLOCK_GATE_TOLERANCE) {
  lassign [split $item :] corner value
  dict set tolerances $corner $value
}
if { [dict exists $tolerances $::env(CORNER)] } {
  set tolerance [dict get $tolerances $::env(CORNER)]
} elseif { [dict size $tolerances] > 0 } {
  set tolerance [tcl::mathfunc::max {*}[dict values $tolerances]]
} else {
  puts $stream [format "FAIL clock gate aims at %s: no tolerance given" $::env(CORNER)]
  close $stream
  exit 1
}

set block [ord::get_db_block]
set gates [rtl_clock_gates $block]
set gate_names [lmap gate $gates { $gate getName }]
set off_aim 0
if { [llength $gates] == 0 } {
  puts $stream [format "%-5s no RTL clock gate found" $::env(CORNER)]
  incr off_aim
}
foreach { pattern aim } $::env(CLOCK_GATE_AIMS) {
  if { [lsearch -glob $gate_names $pattern] < 0 } {
    puts $stream [format "%-5s aim %s matches no RTL clock gate" $::env(CORNER) $pattern]
    incr off_aim
  }
}
foreach { root members } [gates_by_root $block $gates] {
  set driver [net_driver $root]
  set branch [string map {\\ {}} [expr { $driver eq "NULL" ? [$root getName] : "[$driver getName]/GCLK" }]]
  set reference [ungated_sinks $block $root]
  set reference_mean [mean_arrival_of $reference]
  if { $reference_mean eq "" } {
    puts $stream [format "%-5s branch %-38s no arrival at its %d ungated registers" $::env(CORNER) $branch [llength $reference]]
    incr off_aim [llength $members]
    continue
  }
  puts $stream [format "%-5s branch %-38s ungated %5d  mean %6.1f ps" $::env(CORNER) $branch [llength $reference] $reference_mean]
  foreach gate $members {
    set name [string map {\\ {}} [$gate getName]]
    set sinks [gated_sinks $gate]
    set mean [mean_arrival_of $sinks]
    if { $mean eq "" } {
      puts $stream [format "%-5s gate   %-38s no arrival at its %d registers  FAIL" $::env(CORNER) $name [llength $sinks]]
      incr off_aim
      continue
    }
    set offset [expr { $mean - $reference_mean }]
    set aim [gate_aim $gate]
    set difference [expr { $offset - $aim }]
    set spread [expr { [latest_arrival_of $sinks] - $mean }]
    set judged 0
    foreach pattern $::env(CLOCK_GATE_JUDGED) {
      if { [string match $pattern [$gate getName]] } {
        set judged 1
      }
    }
    if { !$judged } {
      set verdict "not judged"
    } elseif { abs($difference) <= $tolerance && $spread <= $spread_limit } {
      set verdict PASS
    } else {
      set verdict FAIL
      incr off_aim
    }
    puts $stream [format "%-5s gate   %-38s sinks %5d  offset %+6.1f  aim %+5.1f  off %+6.1f ps  within %s  latest %+5.1f within %s %s" \
      $::env(CORNER) $name [llength $sinks] $offset $aim $difference $tolerance $spread $spread_limit $verdict]
  }
}
if { $off_aim > 0 } {
  puts $stream [format "FAIL clock gate aims at %s: %d off by more than %s ps, with a register more than %s ps late, or not measured" \
    $::env(CORNER) $off_aim $tolerance $spread_limit]
  incr failed
}

close $stream
exit [expr { $failed > 0 }]
