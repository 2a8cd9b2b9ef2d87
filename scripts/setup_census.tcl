# Setup census of one mode at the slow corner: every endpoint under the margin
# with its worst path, grouped by unit and by start and end register group, and
# the worst path of each group pair taken apart (logic depth, wire delay,
# fanout, threshold voltage mix, clock arrival at both ends).
#
# Inputs (environment): ODB, LIBS, MODE_SDC, FLOW_DIR, LAYER_RC, MARGIN (ps),
# OUT (table of endpoints), PAIRS (table of group pairs), PATHS (report of the
# worst paths), CLOCKS (worst slack by launch and capture clock), PROPAGATED (1 once the tree is built), GLOBAL_ROUTE (1: routed
# globally again and parasitics from the routes, 0: from placement),
# ROUTING_LAYER_ADJUSTMENT, THREADS; SPEF (extracted parasitics, which take
# the place of both) and MACRO_LATE_DERATE (a macro and its late derate).

proc need { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "FAIL setup census: $name is not set"
    exit 1
  }
  return $::env($name)
}

set_thread_count [need THREADS]
foreach lib [need LIBS] {
  read_liberty $lib
}
read_db [need ODB]
set block [ord::get_db_block]
if { [need PROPAGATED] } {
  set ::clock_tree_built 1
}
read_sdc [need MODE_SDC]
if { [need PROPAGATED] } {
  set_propagated_clock [all_clocks]
}
source [need FLOW_DIR]/sdc_exceptions.tcl
source [need LAYER_RC]
set_routing_layers -signal M2-M7 -clock M5-M7
# a slower view of one macro, for a run that bounds its typical-only timing
if { [info exists ::env(MACRO_LATE_DERATE)] && $::env(MACRO_LATE_DERATE) ne "" } {
  lassign $::env(MACRO_LATE_DERATE) macro derate
  set_timing_derate -cell_delay -late $derate [get_lib_cells */$macro]
}
if { [info exists ::env(SPEF)] && $::env(SPEF) ne "" } {
  if { ![file exists $::env(SPEF)] } {
    puts "FAIL setup census: no parasitics $::env(SPEF)"
    exit 1
  }
  read_spef $::env(SPEF)
  set parasitics extracted
} elseif { [need GLOBAL_ROUTE] } {
  # the global routes of the stage are not kept in the database, so they are
  # made again here with the flow's layers and adjustment
  set_global_routing_layer_adjustment M2-M7 [need ROUTING_LAYER_ADJUSTMENT]
  global_route -congestion_iterations 30
  estimate_parasitics -global_routing
  set parasitics global_route
} else {
  estimate_parasitics -placement
  set parasitics placement
}

set margin [need MARGIN]

# unit: the first level of the name; group: the register or macro without its
# bit indices and the synthesis suffix; ports are grouped by bus
proc unit_of { name } {
  set first [lindex [split $name .] 0]
  if { [string match u_* $first] } {
    return $first
  }
  return top
}

proc group_of { pin } {
  set name [get_full_name $pin]
  if { [get_property $pin is_port] } {
    regsub {\[[0-9]+\]$} $name {} name
    return "port:$name"
  }
  set inst [get_full_name [get_property $pin instance]]
  regsub {\$.*$} $inst {} inst
  regsub -all {\[[0-9]+\]} $inst {} inst
  return $inst
}

proc vt_of { master } {
  if { [string match *_ASAP7_75t_SL $master] } { return SL }
  if { [string match *_ASAP7_75t_L $master] } { return L }
  if { [string match *_ASAP7_75t_R $master] } { return R }
  return macro
}

# arrival of the clock at a register's clock pin, with the tree (0 on ideal clocks)
proc clock_arrival { pin } {
  set arrival [get_property $pin arrival_max_rise]
  if { $arrival eq "" } {
    return nan
  }
  return $arrival
}

# the arrival for the table: none for a port, ideal before the tree
proc clock_column { pin } {
  if { $pin eq "" } {
    return port
  }
  if { ![need PROPAGATED] } {
    return ideal
  }
  return [format %.1f [clock_arrival $pin]]
}

# clock pin of the register that owns a data pin (the pin itself for a port)
proc clock_pin_of { pin } {
  if { [get_property $pin is_port] } {
    return ""
  }
  set inst [get_property $pin instance]
  foreach name {CLK clk} {
    set clock [get_pins -quiet [get_full_name $inst]/$name]
    if { [llength $clock] == 1 } {
      return $clock
    }
  }
  return ""
}

# END_CELLS narrows the census to the data pins of some cells
if { [info exists ::env(END_CELLS)] && $::env(END_CELLS) ne "" } {
  set cells [get_cells -quiet $::env(END_CELLS)]
  if { [llength $cells] == 0 } {
    puts "FAIL setup census: no cell matches $::env(END_CELLS)"
    exit 1
  }
  set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $margin \
    -sort_by_slack -to [get_pins -of_objects $cells -filter "direction == input"]]
} else {
  set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $margin \
    -sort_by_slack]
}
set out [open [need OUT] w]
puts $out "# setup census, mode [file rootname [file tail $::env(MODE_SDC)]], slow corner, $parasitics parasitics,\
  endpoints under $margin ps"
puts $out [join {slack_ps end_unit start_unit end_group start_group endpoint startpoint} "\t"]
set pairs [dict create]
foreach end $ends {
  set endpoint [get_property $end endpoint]
  set startpoint [get_property $end startpoint]
  set slack [get_property $end slack]
  set end_group [group_of $endpoint]
  set start_group [group_of $startpoint]
  set end_name [get_full_name $endpoint]
  set start_name [get_full_name $startpoint]
  puts $out [join [list [format %.1f $slack] [unit_of $end_name] [unit_of $start_name] $end_group $start_group \
    $end_name $start_name] "\t"]
  set key [list $start_group $end_group]
  if { ![dict exists $pairs $key] } {
    dict set pairs $key [list 0 $end]
  }
  dict set pairs $key [list [expr { [lindex [dict get $pairs $key] 0] + 1 }] [lindex [dict get $pairs $key] 1]]
}
close $out

# the worst path of each pair taken apart
set table [open [need PAIRS] w]
puts $table [join {worst_ps endpoints start_group end_group depth cells_ps wire_ps max_fanout vt_mix launch_clock_ps \
  capture_clock_ps startpoint endpoint} "\t"]
set report [open [need PATHS] w]
close $report
foreach key [dict keys $pairs] {
  lassign [dict get $pairs $key] count end
  set points [get_property $end points]
  set depth 0
  set wire 0.0
  set cells 0.0
  set fanout 0
  set vts [dict create]
  set previous ""
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if { $previous ne "" } {
      set step [expr { $arrival - $previous }]
      if { [get_property $pin direction] eq "input" || [get_property $pin is_port] } {
        set wire [expr { $wire + $step }]
      } else {
        set cells [expr { $cells + $step }]
      }
    }
    set previous $arrival
    if { ![get_property $pin is_port] && [get_property $pin direction] eq "output" } {
      incr depth
      set master [get_property [get_property $pin instance] ref_name]
      dict incr vts [vt_of $master]
      set net [get_nets -quiet -of_objects $pin]
      if { [llength $net] == 1 } {
        set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        if { $loads > $fanout } {
          set fanout $loads
        }
      }
    }
  }
  set mix [join [lmap {vt n} $vts { format "%s:%d" $vt $n }] " "]
  set startpoint [get_property $end startpoint]
  set endpoint [get_property $end endpoint]
  set launch [clock_pin_of $startpoint]
  set capture [clock_pin_of $endpoint]
  set launch_ps [clock_column $launch]
  set capture_ps [clock_column $capture]
  set logic [expr { [get_property $startpoint is_port] ? $depth : $depth - 1 }]
  puts $table [join [list [format %.1f [get_property $end slack]] $count {*}$key $logic \
    [format %.1f $cells] [format %.1f $wire] $fanout $mix $launch_ps $capture_ps [get_full_name $startpoint] \
    [get_full_name $endpoint]] "\t"]
  report_checks -path_delay max -from $startpoint -to $endpoint -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 >> [need PATHS]
}
close $table

# worst setup slack between each pair of clocks of the mode, crossings included
set clocks [open [need CLOCKS] w]
puts $clocks [join {launch_clock capture_clock worst_ps} "\t"]
foreach from [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  foreach to [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    # one path for each path group, of which the worst is kept
    set found [find_timing_paths -path_delay max -from [get_clocks $from] -to [get_clocks $to] -group_path_count 1]
    if { [llength $found] > 0 } {
      set worst [tcl::mathfunc::min {*}[lmap path $found { get_property $path slack }]]
      puts $clocks [join [list $from $to [format %.1f $worst]] "\t"]
    }
  }
}
close $clocks
puts "setup census: [llength $ends] endpoints under $margin ps in [dict size $pairs] group pairs ($parasitics parasitics)"
