set mode $::env(ECO_MODE)
set dir $::env(ECO_DIR)
set summary [open $dir/$mode.txt w]
proc say { text } {
  puts $::summary $text
  puts $text
}

set_thread_count $::env(ECO_THREADS)
# hold is judged at TT too: a path can lie closest to the margin there
define_corners slow typical fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(TYPICAL_LIBS) {
  read_liberty -corner typical $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_IN)
set block [ord::get_db_block]
source $::env(LAYER_RC)

# parasitics from the extractor that sign-off runs, on a DEF of the block: the
# router's own extraction reads about 10% more wire capacitance, and hold at FF
# up to 2.6 ps better than sign-off
proc extract_and_read { name } {
  set def $::dir/$::mode.$name.def
  set spef $::dir/$::mode.$name.spef
  write_def $def
  set cuts {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if { [$layer getType] eq "CUT" } {
      lappend cuts [$layer getName] [$layer getResistance]
    }
  }
  set ::env(EXTRACT_DEF) $def
  set ::env(EXTRACT_SPEF) $spef
  set ::env(CUT_RESISTANCE) $cuts
  exec {*}$::env(EXTRACTOR) flow/extract.tcl > $::dir/$::mode.$name.extract.log 2>@1
  file delete $def
  read_spef $spef

  # a driver that the file misses would keep its estimate without a warning;
  # only drivers without a load (unused inputs, adder carry outputs) may do so
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if { ![regexp {Found \d+ unannotated drivers} $annotation] } {
    utl::error FLW 982 "no parasitic annotation report after reading $spef"
  }
  set missing {}
  foreach line [lrange [split $annotation "\n"] 1 end] {
    set name [string trim $line]
    if { $name eq "" || [string match "Found *" $name] } {
      continue
    }
    set term [$::block findBTerm $name]
    if { $term eq "NULL" } {
      set term [$::block findITerm $name]
    }
    if { $term eq "NULL" } {
      lappend missing $name
      continue
    }
    set net [$term getNet]
    if { $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
      lappend missing $name
    }
  }
  if { [llength $missing] > 0 } {
    utl::error FLW 983 "[llength $missing] loaded drivers without parasitics in $spef, first [lindex $missing 0]"
  }
}

# the port budgets count from clock arrivals on extracted wires, and the SPEF is
# read again after the constraints set the output loads
extract_and_read before

# mode constraints
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
source flow/sdc_exceptions.tcl
set_dont_use $::env(DONT_USE_CELLS)
read_spef $::dir/$::mode.before.spef

proc slacks { } {
  return [list [worst_slack -max -corner slow] [worst_slack -max -corner fast] \
            [worst_slack -min -corner slow] [worst_slack -min -corner typical] [worst_slack -min -corner fast]]
}

proc report_slacks { label values } {
  lassign $values setup_slow setup_fast hold_slow hold_typical hold_fast
  say [format "%-6s %-8s setup %7.1f ps (slow) %7.1f ps (fast)  hold %7.1f ps (slow) %7.1f ps (typical) %7.1f ps (fast)" \
         $::mode $label $setup_slow $setup_fast $hold_slow $hold_typical $hold_fast]
}

set before [slacks]
report_slacks before $before
lassign $before setup_slow setup_fast hold_slow hold_typical hold_fast
set setup_worst [expr { min($setup_slow, $setup_fast) }]
set hold_worst [expr { min($hold_slow, $hold_typical, $hold_fast) }]
set setup_miss [expr { $setup_worst < $::env(ECO_SETUP_MARGIN) }]
set hold_miss [expr { $hold_worst < $::env(ECO_HOLD_MARGIN) }]

# a mode within its margins passes the database on untouched
if { !$setup_miss && !$hold_miss } {
  say [format "%-6s meets the margins (setup %s ps, hold %s ps): no change" $mode \
         $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN)]
  close $summary
  file copy -force $::env(ECO_IN) $::env(ECO_OUT)
  exit 0
}

# cells as they stand, fillers out so that repair finds room
remove_fillers
set known {}
foreach inst [$block getInsts] {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$iterm isSpecial] } {
      lappend nets [$net getName]
    }
  }
  dict set known [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
                                    [$inst getPlacementStatus] $nets]
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTING_LAYER_ADJUSTMENT)
global_route -start_incremental

if { $setup_miss } {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp -skip_gate_cloning
}
if { $hold_miss } {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$::env(ECO_HOLD_REPAIR_ARGS)
}

# only new and resized cells move
set added {}
set resized {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $known $name] } {
    lappend added $inst
    continue
  }
  lassign [dict get $known $name] master location status
  if { [[$inst getMaster] getName] ne $master } {
    lappend resized $inst
  } elseif { $status eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# nets to route again
set touched {}
foreach inst [concat $added $resized] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$iterm isSpecial] } {
      dict set touched [$net getName] 1
    }
  }
}
set moved 0
set removed 0
dict for {name item} $known {
  lassign $item master location status nets
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    incr removed
  } elseif { [$inst getLocation] eq $location } {
    continue
  } else {
    incr moved
  }
  foreach net $nets {
    dict set touched $net 1
  }
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
say [format "%-6s cells added %d, resized %d, removed %d, moved %d; nets routed again %d" $mode \
       [llength $added] [llength $resized] $removed $moved $rerouted]

global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $dir/$mode.drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
check_placement -verbose

# clean layout check
# the rule check also counts markers between cells and fixed shapes, which the
# router leaves out of its own count; a missing report fails like a violation
set report $dir/$mode.check.rpt
drt::check_drc -output_file $report
set markers -1
if { [file exists $report] } {
  set markers 0
  set stream [open $report r]
  foreach line [split [read $stream] "\n"] {
    if { [string trim $line] ne "" } {
      incr markers
    }
  }
  close $stream
}

extract_and_read after
set after [slacks]
report_slacks after $after
if { $markers < 0 } {
  say [format "%-6s no rule check report %s: ECO FAIL" $mode $report]
} elseif { $markers > 0 } {
  say [format "%-6s %d lines in the rule check report %s: ECO FAIL" $mode $markers $report]
} else {
  say [format "%-6s the rule check report is empty: no violation" $mode]
}
close $summary
write_db $::env(ECO_OUT)
exit [expr { $markers != 0 }]
