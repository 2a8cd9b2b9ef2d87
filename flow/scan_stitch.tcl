set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAIN_COUNT)
set clock_mux $::env(CLOCK_MUX_INSTANCE)

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# clock of a register: follow its clock net back through gates and buffers
proc clock_of { net mux_name } {
  for { set depth 0 } { $depth < 32 } { incr depth } {
    if { [llength [$net getBTerms]] > 0 } {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [driver_of $net]
    if { $driver eq "NULL" } {
      return "undriven:[$net getName]"
    }
    set inst [$driver getInst]
    if { [$inst getName] eq $mux_name } {
      return clk_reg
    }
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|INV|CKINV)} $master] } {
      set net [[$inst findITerm A] getNet]
    } else {
      return "gate:[$inst getName]"
    }
  }
  return "deep:[$net getName]"
}

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

# shorten an open path of {name x y} items by 2-opt within a window, ends fixed
proc shorten { items window } {
  set count [llength $items]
  if { $count < 4 } {
    return $items
  }
  set points [lmap item $items { lrange $item 1 2 }]
  for { set pass 0 } { $pass < 4 } { incr pass } {
    set improved 0
    for { set i 1 } { $i < $count - 2 } { incr i } {
      set last [expr { min($i + $window, $count - 2) }]
      for { set j [expr { $i + 1 }] } { $j <= $last } { incr j } {
        set before [expr { [distance [lindex $points [expr { $i - 1 }]] [lindex $points $i]]
                           + [distance [lindex $points $j] [lindex $points [expr { $j + 1 }]]] }]
        set after [expr { [distance [lindex $points [expr { $i - 1 }]] [lindex $points $j]]
                          + [distance [lindex $points $i] [lindex $points [expr { $j + 1 }]]] }]
        if { $after < $before } {
          set items [lreplace $items $i $j {*}[lreverse [lrange $items $i $j]]]
          set points [lreplace $points $i $j {*}[lreverse [lrange $points $i $j]]]
          incr improved
        }
      }
    }
    if { $improved == 0 } {
      break
    }
  }
  return $items
}

# scan flops and their clocks
set core_flops {}
set register_flops {}
# spare registers stay off the chains
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] || [string match $::env(SPARE_PREFIX)* [$inst getName]] } {
    continue
  }
  set clock [clock_of [[$inst findITerm CLK] getNet] $clock_mux]
  lassign [centre $inst] x y
  switch -- $clock {
    clk { lappend core_flops [list [$inst getName] $x $y] }
    clk_reg { lappend register_flops [list [$inst getName] $x $y] }
    default { utl::error FLW 930 "scan flop [$inst getName] has clock $clock" }
  }
}
set total [expr { [llength $core_flops] + [llength $register_flops] }]
puts "scan stitch: $total scan flops, [llength $register_flops] of them on clk_reg"

# strips of equal flop count from west to east; the clk_reg flops stay together
# as one block at their mean x, so only the chain that holds them needs lockups
set register_x 0.0
foreach item $register_flops {
  set register_x [expr { $register_x + [lindex $item 1] }]
}
set register_x [expr { $register_x / max(1, [llength $register_flops]) }]
set sequence [lsort -real -index 1 [concat $core_flops [list [list REGISTER_BLOCK $register_x 0]]]]

set strips {}
set strip {}
set filled 0
set chain 0
foreach item $sequence {
  set capacity [expr { ($total * ($chain + 1)) / $chain_count - ($total * $chain) / $chain_count }]
  set weight [expr { [lindex $item 0] eq "REGISTER_BLOCK" ? [llength $register_flops] : 1 }]
  if { $filled + $weight > $capacity && $weight > 1 } {
    # the block starts the next strip, and this one is filled from the flops east of the block
    set pending $item
    continue
  }
  lappend strip $item
  incr filled $weight
  if { $filled == $capacity } {
    lappend strips $strip
    incr chain
    set strip {}
    set filled 0
    if { [info exists pending] } {
      lappend strip $pending
      set filled [llength $register_flops]
      unset pending
    }
  }
}
if { [info exists pending] } {
  lappend strip $pending
  incr filled [llength $register_flops]
}
if { [llength $strip] > 0 } {
  lappend strips $strip
}
if { [llength $strips] != $chain_count } {
  utl::error FLW 931 "scan stitch made [llength $strips] strips for $chain_count chains"
}

# each chain climbs the west half of its strip and comes back down the east half,
# so both ends lie at the south edge where the scan pins are
set orders {}
foreach strip $strips {
  set flops {}
  set has_block 0
  foreach item $strip {
    if { [lindex $item 0] eq "REGISTER_BLOCK" } {
      set has_block 1
    } else {
      lappend flops $item
    }
  }
  set by_x [lsort -real -index 1 $flops]
  set half [expr { [llength $by_x] / 2 }]
  set west [shorten [lsort -real -index 2 [lrange $by_x 0 [expr { $half - 1 }]]] 24]
  set east [shorten [lsort -real -index 2 -decreasing [lrange $by_x $half end]] 24]
  set order [lmap item $west { list [lindex $item 0] clk }]
  if { $has_block } {
    set block_order [shorten [lsort -real -index 1 $register_flops] 24]
    lappend order {*}[lmap item $block_order { list [lindex $item 0] clk_reg }]
  }
  lappend order {*}[lmap item $east { list [lindex $item 0] clk }]
  lappend orders $order
}

# scan pins on the south edge, next to the ends of their chains
set pin_layer [[ord::get_db_tech] findLayer $::env(IO_PLACER_V)]
set tracks [[$block findTrackGrid $pin_layer] getGridX]
set pitch [expr { [lindex $tracks 1] - [lindex $tracks 0] }]
set pin_width [expr { double([$pin_layer getWidth]) / $dbu }]
set min_area [expr { double([$pin_layer getArea]) / $dbu / $dbu }]
set pin_length [expr { 2.0 * ceil(max(2 * $pin_width, 1.5 * $min_area / $pin_width) * $dbu / 2) / $dbu }]
set taken {}
foreach bterm [$block getBTerms] {
  if { [string match scan_in* [$bterm getName]] || [string match scan_out* [$bterm getName]] } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if { [$box yMin] == 0 } {
      lappend taken [expr { ([$box xMin] + [$box xMax]) / 2 }]
    }
  }
}
proc free_track { wanted tracks taken pitch } {
  set best ""
  foreach track $tracks {
    set clear 1
    foreach x $taken {
      if { abs($track - $x) < 3 * $pitch } {
        set clear 0
        break
      }
    }
    if { $clear && ($best eq "" || abs($track - $wanted) < abs($best - $wanted)) } {
      set best $track
    }
  }
  return $best
}

set lockup_master [$db findMaster $::env(SCAN_LOCKUP_CELL)]
set buffer_master [$db findMaster $::env(SCAN_PORT_BUFFER)]
if { $lockup_master eq "NULL" || $buffer_master eq "NULL" } {
  utl::error FLW 932 "lockup or port buffer cell missing"
}

# output net of a scan element, made where the flop leaves QN open
proc output_net { block inst pin } {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

proc port_buffer { block master name location } {
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

set lockups 0
set ties {}
set report {}
set chain_index 0
foreach order $orders {
  set first [$block findInst [lindex $order 0 0]]
  set last [$block findInst [lindex $order end 0]]
  lassign [centre $first] first_x first_y
  lassign [centre $last] last_x last_y

  # the pins stay where the pin order put them; a pin without a place goes on
  # a free track, scan_in under the head and scan_out under the tail
  set ports {}
  foreach { port x } [list scan_in\[$chain_index\] $first_x scan_out\[$chain_index\] $last_x] {
    set placed [lindex [[$block findBTerm $port] getBPins] 0]
    if { $placed ne "" && [lsearch -exact {PLACED LOCKED FIRM COVER} [$placed getPlacementStatus]] >= 0 } {
      set box [$placed getBBox]
      dict set ports $port [expr { ([$box xMin] + [$box xMax]) / 2 }]
      continue
    }
    set track [free_track $x $tracks $taken $pitch]
    lappend taken $track
    place_pin -pin_name $port -layer $::env(IO_PLACER_V) \
      -location [list [expr { double($track) / $dbu }] [expr { $pin_length / 2 }]] \
      -pin_size [list $pin_width $pin_length]
    dict set ports $port $track
  }

  # scan_in through a port buffer
  set in_bterm [$block findBTerm scan_in\[$chain_index\]]
  set in_net [$in_bterm getNet]
  set in_buffer [port_buffer $block $buffer_master "scan_in_buffer_$chain_index" \
    [list [dict get $ports scan_in\[$chain_index\]] 0]]
  [$in_buffer findITerm A] connect $in_net
  set shift_net [odb::dbNet_create $block "scan_in_buffered_$chain_index"]
  [$in_buffer findITerm Y] connect $shift_net

  set lines {}
  set position 0
  set previous_clock ""
  set previous_inst NULL
  set flops 0
  foreach element $order {
    lassign $element name clock
    set inst [$block findInst $name]
    if { $previous_clock ne "" && $clock ne $previous_clock } {
      # lockup on the clock of the flop before it, transparent while that clock is low
      set lockup [odb::dbInst_create $block $lockup_master "scan_lockup_${chain_index}_$position"]
      $lockup setLocation {*}[$previous_inst getLocation]
      $lockup setPlacementStatus PLACED
      [$lockup findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      [$lockup findITerm D] connect $shift_net
      set shift_net [output_net $block $lockup Q]
      lappend lines [list $chain_index $position [$lockup getName] [$lockup_master getName] $previous_clock]
      incr position
      incr lockups
    }
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $shift_net
    set shift_net [output_net $block $inst QN]
    lappend lines [list $chain_index $position [string map {\\ {}} $name] [[$inst getMaster] getName] $clock]
    incr position
    incr flops
    set previous_clock $clock
    set previous_inst $inst
  }

  # scan_out through a port buffer, in place of the tie
  set out_bterm [$block findBTerm scan_out\[$chain_index\]]
  set out_net [$out_bterm getNet]
  set tie [driver_of $out_net]
  if { $tie ne "NULL" } {
    if { ![string match TIE* [[[$tie getInst] getMaster] getName]] } {
      utl::error FLW 933 "scan_out\[$chain_index\] is driven by [[$tie getInst] getName], not a tie"
    }
    $tie disconnect
    lappend ties [$tie getInst]
  }
  set out_buffer [port_buffer $block $buffer_master "scan_out_buffer_$chain_index" \
    [list [dict get $ports scan_out\[$chain_index\]] 0]]
  [$out_buffer findITerm A] connect $shift_net
  [$out_buffer findITerm Y] connect $out_net

  lappend report [list chain $chain_index scan_in\[$chain_index\] scan_out\[$chain_index\] $flops] {*}$lines
  incr chain_index
}

# scan_en through a port buffer as well. buffer_ports leaves it out, since the
# functional constraints hold it at 0, and shift mode times the tree that the
# repair then builds below this buffer
set enable_box [[lindex [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getBPins] 0] getBBox]
insert_buffer -buffer_cell $::env(SCAN_PORT_BUFFER) -net $::env(SCAN_ENABLE_PORT) \
  -location [list [expr { double([$enable_box xMin] + [$enable_box xMax]) / 2 / $dbu }] 0] \
  -buffer_name scan_en_buffer -net_name scan_en_buffered

# ties that drove only the scan outputs
foreach tie $ties {
  set used 0
  foreach iterm [$tie getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      set used 1
    }
  }
  if { !$used } {
    odb::dbInst_destroy $tie
  }
}

# repair inverters that drive nothing after the timing-driven placement and the
# stitch are removed here (spare cells aside), because every later stage would carry them to the
# final check (flow/unloaded_cells.tcl)
set unloaded {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isSequential] || [$master isBlock] || [string match $::env(SPARE_PREFIX)* [$inst getName]] } {
    continue
  }
  set outputs 0
  set loads 0
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if { $net ne "NULL" } {
      incr loads [llength [$net getBTerms]]
      foreach load [$net getITerms] {
        incr loads [$load isInputSignal]
      }
    }
  }
  if { $outputs > 0 && $loads == 0 } {
    lappend unloaded $inst
  }
}
foreach inst $unloaded {
  set nets [lmap iterm [$inst getITerms] { expr { [$iterm isOutputSignal] ? [$iterm getNet] : [continue] } }]
  odb::dbInst_destroy $inst
  foreach net $nets {
    if { $net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
      odb::dbNet_destroy $net
    }
  }
}
puts "scan stitch: [llength $unloaded] cells that drove nothing removed"

global_connect

set stream [open $::env(SCAN_CHAINS_FILE) w]
foreach line $report {
  puts $stream [join $line " "]
}
close $stream

set lengths [lmap line $report { expr { [lindex $line 0] eq "chain" ? [lindex $line 4] : [continue] } }]
if { [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > $::env(SCAN_CHAIN_SPREAD) } {
  utl::error FLW 934 "scan chain lengths spread from [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
}
puts "scan stitch: $chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, $lockups lockup latches"
