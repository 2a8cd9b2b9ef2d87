set dir $::env(ECO_DIR)
set summary [open $dir/eco.txt w]
proc say { text } {
  puts $::summary $text
  puts $text
}

set_thread_count $::env(ECO_THREADS)
read_db $::env(ECO_IN)
set block [ord::get_db_block]
set db [ord::get_db]

# registers by their RTL names, without the escapes and the suffix that
# synthesis gives them
set registers [dict create]
foreach inst [$block getInsts] {
  if { [regexp {^(.*)\$_[A-Z_]+_$} [$inst getName] -> name] } {
    dict set registers [string map {\\ {}} $name] $inst
  }
}
proc register { name } {
  if { ![dict exists $::registers $name] } {
    error "no register $name in the database"
  }
  return [dict get $::registers $name]
}
proc output_net { name } {
  return [[[register $name] findITerm QN] getNet]
}

# cells and nets as they stand
set known [dict create]
foreach inst [$block getInsts] {
  dict set known [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set touched [dict create]
proc touch { net } {
  dict set ::touched [$net getName] $net
}

# a new cell stands beside the given cell, or else at the mean of the pins that it
# joins, and is legalized later
proc add_cell { master_name name nets { beside NULL } } {
  set master [$::db findMaster $master_name]
  if { $master eq "NULL" } {
    error "no master $master_name"
  }
  set inst [odb::dbInst_create $::block $master $name]
  set x 0
  set y 0
  set count 0
  dict for {pin net} $nets {
    [$inst findITerm $pin] connect $net
    touch $net
    foreach iterm [$net getITerms] {
      set other [$iterm getInst]
      if { $other ne $inst && [$other getPlacementStatus] ne "NONE" } {
        set box [$other getBBox]
        incr x [expr { ([$box xMin] + [$box xMax]) / 2 }]
        incr y [expr { ([$box yMin] + [$box yMax]) / 2 }]
        incr count
      }
    }
  }
  if { $beside ne "NULL" } {
    $inst setLocation {*}[$beside getLocation]
  } else {
    $inst setLocation [expr { $x / max($count, 1) }] [expr { $y / max($count, 1) }]
  }
  $inst setPlacementStatus PLACED
  lappend ::added $inst
  return $inst
}
proc new_net { name } {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  touch $net
  return $net
}

remove_fillers
set added {}

# write decode in the register block: state ACCEPT, no read waiting, address
# and data both taken, word address 0x00C. Every flop gives QN, so the bits
# that must be 1 enter through the OR and the others through the ANDs.
set idle_low [new_net peak_clear_idle_low]
add_cell AND5x1_ASAP7_75t_L peak_clear_idle [dict create \
  A [output_net u_reg_block.state\[0\]] B [output_net u_reg_block.state\[1\]] \
  C [output_net u_reg_block.ar_full] D [output_net u_reg_block.aw_word\[0\]] \
  E [output_net u_reg_block.aw_word\[1\]] Y $idle_low]

set word_low [new_net peak_clear_word_low]
add_cell AND5x1_ASAP7_75t_L peak_clear_word [dict create \
  A [output_net u_reg_block.aw_word\[4\]] B [output_net u_reg_block.aw_word\[5\]] \
  C [output_net u_reg_block.aw_word\[6\]] D [output_net u_reg_block.aw_word\[7\]] \
  E [output_net u_reg_block.aw_word\[8\]] Y $word_low]

set zeros [new_net peak_clear_zeros]
add_cell AND3x1_ASAP7_75t_L peak_clear_zero [dict create \
  A $idle_low B $word_low C [output_net u_reg_block.aw_word\[9\]] Y $zeros]

set ones_missing [new_net peak_clear_ones_missing]
add_cell OR4x1_ASAP7_75t_L peak_clear_one [dict create \
  A [output_net u_reg_block.aw_full] B [output_net u_reg_block.w_full] \
  C [output_net u_reg_block.aw_word\[2\]] D [output_net u_reg_block.aw_word\[3\]] Y $ones_missing]

set ones [new_net peak_clear_ones]
add_cell INVx1_ASAP7_75t_L peak_clear_ones_inverter [dict create A $ones_missing Y $ones]

# peak_keep is low in the clk_reg cycle of a write to PEAK_FULLNESS
set keep [new_net peak_keep]
add_cell NAND2x2_ASAP7_75t_L peak_clear_decode [dict create A $zeros B $ones Y $keep]

# each peak_fullness flop takes its old next state only while peak_keep is high
for { set bit 0 } { $bit < 15 } { incr bit } {
  set flop [register u_rate_control.peak_fullness\[$bit\]]
  set data_pin [$flop findITerm D]
  set old_next [$data_pin getNet]
  touch $old_next
  $data_pin disconnect
  set next [new_net peak_next_$bit]
  $data_pin connect $next
  add_cell AND2x2_ASAP7_75t_L peak_clear_gate_$bit [dict create A $old_next B $keep Y $next] $flop
}

# legalize the new cells only
set locked {}
foreach inst [$block getInsts] {
  if { [dict exists $known [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect
foreach inst $added {
  set location [$inst getLocation]
  say [format "added %-26s %-20s at %7.3f %7.3f um" [$inst getName] [[$inst getMaster] getName] \
         [expr { [lindex $location 0] / 1000.0 }] [expr { [lindex $location 1] / 1000.0 }]]
}

# route the touched nets again
set moved 0
dict for {name item} $known {
  set inst [$block findInst $name]
  if { $inst ne "NULL" && [$inst getLocation] ne [lindex $item 1] } {
    incr moved
  }
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTING_LAYER_ADJUSTMENT)
global_route -start_incremental
dict for {name net} $touched {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
say [format "cells added %d, start cells moved %d; nets routed again %d" [llength $added] $moved [dict size $touched]]
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $dir/route_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
check_placement -verbose

# a missing rule check report fails like a violation
set report $dir/check_drc.rpt
file delete -force $report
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
if { $markers < 0 } {
  say "no rule check report $report: ECO FAIL"
} elseif { $markers > 0 } {
  say "$markers lines in the rule check report $report: ECO FAIL"
} else {
  say "the rule check report is empty: no violation"
}
close $summary
write_db $::env(ECO_OUT)
exit [expr { $markers != 0 }]
