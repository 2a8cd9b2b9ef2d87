set part $::env(TRACE_PART)
set out [open $::env(TRACE_OUT) w]
proc line { args } {
  puts $::out [join $args "\t"]
}

set_thread_count $::env(THREADS)
foreach lef $::env(LEFS) {
  read_lef $lef
}
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
switch -glob -- $part {
  cts { read_def $::env(CTS_DEF) }
  trial_* { read_def $::env(TRIAL_DEF) }
  default { read_def $::env(DEF) }
}
set block [ord::get_db_block]
set margin $::env(HOLD_MARGIN)
set cap $::env(TRACE_CAP)

proc is_hold { inst } {
  return [regexp {^hold[0-9]+$} [$inst getName]]
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# a check ends the walk: register and macro inputs, clock gates, ports
proc is_check { iterm } {
  set master [[$iterm getInst] getMaster]
  return [expr { [$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]] }]
}

# the database escapes brackets in names, the timer does not
proc plain { name } {
  return [string map {\\ {}} $name]
}

proc pin_name { iterm } {
  return [plain "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc leaf_driver { iterm } {
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    return -
  }
  set driver [driver_of $net]
  if { $driver eq "NULL" } {
    return [plain [$net getName]]
  }
  return [plain [[$driver getInst] getName]]
}

# the branch of the tree behind a leaf driver: the first cell up the tree
# that is not a buffer (a clock gate, the clock mux) or the clock port
proc branch_of { inst } {
  for { set depth 0 } { $depth < 32 } { incr depth } {
    if { ![regexp {^(BUF|INV)} [[$inst getMaster] getName]] } {
      return [plain [$inst getName]]
    }
    set net [[$inst findITerm A] getNet]
    set driver [driver_of $net]
    if { $driver eq "NULL" } {
      set ports [$net getBTerms]
      return [expr { [llength $ports] > 0 ? [[lindex $ports 0] getName] : [plain [$net getName]] }]
    }
    set inst [$driver getInst]
  }
  return -
}

if { $part eq "layout" } {
  # hold buffers that the clock-tree stage left in its layout
  set tree_stage {}
  set stream [open $::env(CTS_DEF) r]
  while { [gets $stream text] >= 0 } {
    if { [regexp {^\s*-\s+(hold[0-9]+)\s} $text -> name] } {
      dict set tree_stage $name 1
    }
  }
  close $stream
  if { [dict size $tree_stage] == 0 } {
    utl::error FLW 970 "no hold buffers in $::env(CTS_DEF)"
  }

  # every check in the fan-out of each hold buffer, through further hold
  # buffers and up to eight gates of logic
  set count 0
  foreach inst [$block getInsts] {
    if { ![is_hold $inst] } {
      continue
    }
    incr count
    set checks {}
    set seen {}
    set nets [list [[$inst findITerm Y] getNet]]
    for { set level 0 } { $level < 9 && [llength $nets] > 0 } { incr level } {
      set next {}
      foreach net $nets {
        if { [dict exists $seen $net] } {
          continue
        }
        dict set seen $net 1
        foreach iterm [$net getITerms] {
          if { ![$iterm isInputSignal] || [$iterm getInst] eq $inst } {
            continue
          }
          if { [is_check $iterm] } {
            dict set checks [pin_name $iterm] 1
            continue
          }
          foreach output [[$iterm getInst] getITerms] {
            if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
              lappend next [$output getNet]
            }
          }
        }
        foreach bterm [$net getBTerms] {
          dict set checks [$bterm getName] 1
        }
      }
      set nets $next
    }
    set stage [expr { [dict exists $tree_stage [$inst getName]] ? "cts" : "route" }]
    line buffer [$inst getName] $stage [[$inst getMaster] getName] [join [lsort [dict keys $checks]] " "]
  }

  # leaf of each register and the branch of the tree that it hangs on
  set branches {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![$master isSequential] || [$master isBlock] } {
      continue
    }
    # spare registers hang on their island's tie, on no leaf of a tree
    if { $::env(SPARE_PREFIX) ne "" && [string match $::env(SPARE_PREFIX)* [$inst getName]] } {
      continue
    }
    set clock [$inst findITerm CLK]
    if { $clock eq "NULL" } {
      continue
    }
    lassign [$inst getLocation] x y
    set leaf [leaf_driver $clock]
    line register [plain [$inst getName]] [$master getName] $leaf $x $y
    if { ![dict exists $branches $leaf] && [$clock getNet] ne "NULL" } {
      set driver [driver_of [$clock getNet]]
      dict set branches $leaf [expr { $driver eq "NULL" ? "-" : [branch_of [$driver getInst]] }]
    }
  }
  dict for {leaf branch} $branches {
    line leaf $leaf $branch
  }
  line done layout $count
  close $out
  exit 0
}

set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_RC)
set mode $::env(TRACE_MODE)

proc early_arrival { pin clock corner } {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  set pattern [format {\(%s \^\) r ([-0-9.]+):} [string map {* \\* . \\.} $clock]]
  if { [regexp $pattern $text -> early] } {
    return $early
  }
  return -
}

# each hold check under the bound, taken apart into launch and capture clock
# arrival, data path and hold requirement
proc trace { wires bound } {
  foreach corner {slow fast} {
    set worst {}
    foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000000 \
                    -endpoint_path_count 1 -slack_max $bound] {
      set end [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      if { ![dict exists $worst $end] || $slack < [lindex [dict get $worst $end] 0] } {
        dict set worst $end [list $slack $path]
      }
    }
    dict for {end item} $worst {
      lassign $item slack path
      set start [get_full_name [get_property $path startpoint]]

      # on the way back the start pin is followed by its clock pin and then
      # by the pin that drives the leaf
      set back [lmap pin [[$path path] pins] { get_full_name $pin }]
      set index [lsearch -exact $back $start]
      set launch_pin -
      set launch_leaf -
      if { $index >= 0 && $index + 2 < [llength $back] } {
        set launch_pin [lindex $back [expr { $index + 1 }]]
        set launch_leaf [lindex $back [expr { $index + 2 }]]
      }
      set launch_clock [get_property $path startpoint_clock]
      set launch -
      if { $launch_pin ne "-" && $launch_clock ne "" } {
        set launch [early_arrival [get_pins $launch_pin] [get_name $launch_clock] $corner]
      }

      set capture_leaf -
      set capture_path [$path target_clk_path]
      if { $capture_path ne "NULL" && $capture_path ne "" } {
        set capture_leaf [lindex [lmap pin [$capture_path pins] { get_full_name $pin }] 1]
      }

      set gates 0
      foreach point [lrange [get_property $path points] 1 end] {
        if { [get_property [get_property $point pin] direction] eq "output" } {
          incr gates
        }
      }
      line check $::mode $wires $corner $end $start [regsub {/[^/]*$} $launch_leaf ""] \
        [regsub {/[^/]*$} $capture_leaf ""] $launch \
        [format %.2f [sta::time_sta_ui [[[$path path] start_path] arrival]]] \
        [format %.2f [sta::time_sta_ui [$path target_clk_arrival]]] \
        [format %.2f [sta::time_sta_ui [$path check_crpr]]] \
        [format %.2f [sta::time_sta_ui [$path margin]]] \
        [format %.2f [sta::time_sta_ui [$path data_required_time]]] \
        [format %.2f [sta::time_sta_ui [$path data_arrival_time]]] [format %.2f $slack] $gates
    }
  }
}

proc routing_layers { } {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    $::env(ROUTING_LAYER_ADJUSTMENT)
}

# the router makes global routes only for nets without wires
proc global_estimate { } {
  foreach net [$::block getNets] {
    if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  routing_layers
  global_route -allow_congestion
  estimate_parasitics -global_routing
}

# the timer takes extracted parasitics only through a SPEF file
proc extract_and_read { } {
  set spef [file rootname $::env(TRACE_OUT)].spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
  foreach corner {slow fast} {
    line worst $::mode $corner [format %.2f [worst_slack -max -corner $corner]] \
      [format %.2f [worst_slack -min -corner $corner]]
  }
}

if { $part eq "cts" } {
  # the clock-tree stage's layout as its repair saw it, then on global routes
  estimate_parasitics -placement
  trace placement $cap
  global_estimate
  trace estimated $cap
  line done cts
  close $out
  exit 0
}

set holds {}
foreach inst [$block getInsts] {
  if { [is_hold $inst] } {
    lappend holds [$inst getName]
  }
}

# a trial without the hold buffers that the report found beyond the margin:
# the nets that they joined are routed again as in the ECO stage, and each
# mode is then timed on extracted wires in a session of its own
if { $part eq "trial" } {
  set stream [open $::env(TRACE_SURPLUS) r]
  set surplus [lsearch -all -inline -not [split [read $stream] "\n"] {}]
  close $stream
  set touched {}
  foreach name $surplus {
    set inst [$block findInst $name]
    if { $inst eq "NULL" } {
      utl::error FLW 972 "listed hold buffer $name is not in the layout"
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] ne "NULL" && ![$iterm isSpecial] } {
        lappend touched [[$iterm getNet] getName]
      }
    }
  }
  routing_layers
  global_route -start_incremental
  if { [llength $surplus] > 0 } {
    remove_buffers [get_cells $surplus]
  }
  set rerouted 0
  foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if { $net eq "NULL" } {
      continue
    }
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc [file rootname $::env(TRACE_OUT)].drc.rpt -verbose 1
  write_def $::env(TRIAL_DEF)
  line removed trial [llength $surplus]
  line routed trial $rerouted
  line done trial
  close $out
  exit 0
}

if { [string match trial_* $part] } {
  extract_and_read
  trace trial $cap
  line done $part
  close $out
  exit 0
}

# the routed layout with its buffers on extracted wires, in a session of its
# own: once a SPEF file is read, the timer keeps its values on every net that
# a later estimate_parasitics leaves unchanged
if { [string match *_extracted $part] } {
  extract_and_read
  trace extracted $cap

  # delay of each hold buffer at FF, the smaller of rise and fall
  foreach name $holds {
    set delay {}
    foreach edge {rise fall} {
      set in [get_property [get_pins $name/A] arrival_min_$edge]
      set output [get_property [get_pins $name/Y] arrival_min_$edge]
      # pins that no clock reaches in this mode have no arrival
      if { [string is double -strict $in] && [string is double -strict $output]
           && abs($in) < 1e9 && abs($output) < 1e9 } {
        lappend delay [expr { $output - $in }]
      }
    }
    if { [llength $delay] > 0 } {
      line delay $mode $name [format %.2f [tcl::mathfunc::min {*}$delay]]
    }
  }
  line done $part
  close $out
  exit 0
}

# with its buffers on global routes and on the placement, then without them
# on global routes
global_estimate
trace estimated $cap
estimate_parasitics -placement
trace placement $cap

remove_buffers [get_cells $holds]
foreach inst [$block getInsts] {
  if { [is_hold $inst] } {
    utl::error FLW 971 "hold buffers are left after remove_buffers"
  }
}
line removed $mode [llength $holds]
global_estimate
trace without_hold_buffers $margin
line done $part
close $out
