# nets of the clk tree ahead of every clock gate, each with its driver
proc ungated { net clock_net } {
  for { set depth 0 } { $depth < 32 } { incr depth } {
    if { $net eq $clock_net } {
      return 1
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]] } {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# a gate's own delay buffers are left out: they belong to that gate, and the
# trim of that gate destroys and makes them again while the list is in use
proc clock_tree_nets { block clock_net } {
  set found {}
  foreach inst [$block getInsts] {
    if { [string match BUF* [[$inst getMaster] getName]] && ![string match clkbuf_gate_delay_* [$inst getName]] } {
      set output [[$inst findITerm Y] getNet]
      if { $output ne "NULL" && [$output getSigType] eq "CLOCK" && [ungated $output $clock_net] } {
        lappend found [list $output $inst]
      }
    }
  }
  return $found
}

proc mean_arrival { pins } {
  set total 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival ne "" } {
      set total [expr { $total + $arrival }]
      incr count
    }
  }
  return [expr { $count ? $total / $count : 0.0 }]
}

proc core_registers {} {
  return [lsearch -all -inline -not [all_registers -clock clk -clock_pins] \
    [get_pins $::env(CLOCK_DIVIDER_INSTANCE)/CLK]]
}

# the clock pin of the macro behind a clock gate and its buffer
proc macro_clock_pin { gate } {
  set net [[$gate findITerm GCLK] getNet]
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      set net [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return ""
}

# each macro clock gate joins the tree net whose arrival, with the gate and
# buffer behind it, clocks the macro a little ahead of the mean register
proc tap_macro_gates { block gates estimate } {
  set clock_net [[$block findBTerm clk] getNet]
  set tree_nets [clock_tree_nets $block $clock_net]
  set dbu [$block getDbUnitsPerMicron]
  set target [expr { [mean_arrival [core_registers]] - $::env(MACRO_CLOCK_LEAD) }]
  for { set round 0 } { $round < 2 } { incr round } {
    foreach gate $gates {
      set pin [macro_clock_pin $gate]
      set behind [expr { [get_property $pin arrival_max_rise] - [get_property [get_pins [$gate getName]/CLK] arrival_max_rise] }]
      lassign [$gate getLocation] x0 y0
      set best ""
      foreach item $tree_nets {
        lassign $item net driver
        lassign [$driver getLocation] x y
        set distance [expr { double(abs($x - $x0) + abs($y - $y0)) / $dbu }]
        set arrival [get_property [get_pins [$driver getName]/Y] arrival_max_rise]
        set cost [expr { abs($arrival + $::env(MACRO_CLOCK_WIRE_DELAY) * $distance + $behind - $target) + 0.2 * $distance }]
        if { $best eq "" || $cost < [lindex $best 0] } {
          set best [list $cost $net]
        }
      }
      [$gate findITerm CLK] disconnect
      [$gate findITerm CLK] connect [lindex $best 1]
    }
    {*}$estimate
  }
  foreach gate $gates {
    puts [format "clock tree: %s at %.1f ps, aim %.1f ps" [get_full_name [macro_clock_pin $gate]] \
      [get_property [macro_clock_pin $gate] arrival_max_rise] $target]
  }
}

# in test mode clk_reg is clk through the mux's test input, so the register
# tree is delayed behind the mux until that path meets the clk registers
proc test_mode_lag {} {
  set mux $::env(CLOCK_MUX_INSTANCE)
  set register_mean [mean_arrival [all_registers -clock clk_reg -clock_pins]]
  set func_lead [expr { [get_property [get_pins $mux/B1] arrival_max_rise] - [get_property [get_pins $mux/A1] arrival_max_rise] }]
  return [expr { [mean_arrival [core_registers]] - ($register_mean - $func_lead) }]
}

proc delay_stages { block } {
  return [lsort [lmap inst [$block getInsts] {
    expr { [string match clk_reg_delay_buffer_* [$inst getName]] ? [$inst getName] : [continue] }
  }]]
}

proc add_delay_stage { block } {
  set mux [$block findInst $::env(CLOCK_MUX_INSTANCE)]
  set index 0
  while { [$block findInst "clk_reg_delay_buffer_$index"] ne "NULL" } {
    incr index
  }
  set tree_net [[$mux findITerm Y] getNet]
  set stage_net [odb::dbNet_create $block "clk_reg_delay_$index"]
  $stage_net setSigType CLOCK
  set stage [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_DELAY_CELL)] "clk_reg_delay_buffer_$index"]
  $stage setLocation {*}[$mux getLocation]
  $stage setPlacementStatus PLACED
  [$mux findITerm Y] disconnect
  [$mux findITerm Y] connect $stage_net
  [$stage findITerm A] connect $stage_net
  [$stage findITerm Y] connect $tree_net
}

proc remove_delay_stage { block } {
  set mux [$block findInst $::env(CLOCK_MUX_INSTANCE)]
  set stage_net [[$mux findITerm Y] getNet]
  set stage NULL
  foreach iterm [$stage_net getITerms] {
    if { [string match clk_reg_delay_buffer_* [[$iterm getInst] getName]] } {
      set stage [$iterm getInst]
    }
  }
  if { $stage eq "NULL" } {
    return 0
  }
  set tree_net [[$stage findITerm Y] getNet]
  [$mux findITerm Y] disconnect
  odb::dbInst_destroy $stage
  odb::dbNet_destroy $stage_net
  [$mux findITerm Y] connect $tree_net
  return 1
}

proc balance_register_tree { block estimate } {
  set lag [test_mode_lag]
  set start $lag
  set step 20.0
  for { set tries 0 } { $tries < $::env(CLOCK_DELAY_MAX_STAGES) } { incr tries } {
    if { $lag > $::env(CLOCK_TEST_MODE_LAG) + $step / 2 } {
      add_delay_stage $block
    } elseif { $lag < $::env(CLOCK_TEST_MODE_LAG) - $step / 2 && [llength [delay_stages $block]] > 0 } {
      remove_delay_stage $block
    } else {
      break
    }
    {*}$estimate
    set previous $lag
    set lag [test_mode_lag]
    if { abs($previous - $lag) > 1.0 } {
      set step [expr { abs($previous - $lag) }]
    }
  }
  puts [format "clock tree: clk_reg in test mode %.1f ps ahead of clk, %d delay buffers behind the clock mux, now %.1f ps" \
    $start [llength [delay_stages $block]] $lag]
}

# RTL clock gates, macro gates and the gate that makes clk_reg aside
proc rtl_clock_gates { block } {
  set gates {}
  foreach inst [$block getInsts] {
    if { [string match $::env(CLOCK_GATE_MASTERS) [[$inst getMaster] getName]]
         && ![string match $::env(MACRO_CLOCK_GATES) [$inst getName]]
         && [$inst getName] ne $::env(CLOCK_REG_GATE) } {
      lappend gates $inst
    }
  }
  return $gates
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return NULL
}

# the net that a clock net's buffers lead back to
proc clock_root { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set driver [net_driver $net]
    if { $driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]] } {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  utl::error FLW 943 "clock net [$net getName] is 64 buffers or more from its root"
}

proc gates_by_root { block gates } {
  set groups {}
  foreach gate $gates {
    dict lappend groups [clock_root [[$gate findITerm CLK] getNet]] $gate
  }
  return $groups
}

# register clock pins reached from a net through buffers, and through clock
# gates if asked; macros and the clock divider are no sinks here
proc clock_sinks { net through_gates } {
  if { ![info exists ::register_clock_pins] } {
    set ::register_clock_pins {}
    foreach pin [all_registers -clock_pins] {
      dict set ::register_clock_pins [get_full_name $pin] $pin
    }
  }
  set sinks {}
  set nets [list $net]
  set seen {}
  while { [llength $nets] > 0 } {
    set nets [lassign $nets net]
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set name [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
      if { [string match BUF* [$master getName]] } {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif { [string match $::env(CLOCK_GATE_MASTERS) [$master getName]] } {
        if { $through_gates && [[$inst findITerm GCLK] getNet] ne "NULL" } {
          lappend nets [[$inst findITerm GCLK] getNet]
        }
      } elseif { [dict exists $::register_clock_pins $name] && ![$master isBlock]
                 && ![string match $::env(CLOCK_DIVIDER_INSTANCE) [$inst getName]] } {
        lappend sinks [dict get $::register_clock_pins $name]
      }
    }
  }
  return $sinks
}

proc ungated_sinks { block clock_net } {
  return [clock_sinks $clock_net 0]
}

proc gated_sinks { gate } {
  return [clock_sinks [[$gate findITerm GCLK] getNet] 1]
}

proc sink_mean { pins property } {
  set total 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin $property]
    if { $arrival ne "" } {
      set total [expr { $total + $arrival }]
      incr count
    }
  }
  return [expr { $count ? $total / $count : 0.0 }]
}

# late arrival at a pin in one scene, the earlier of the two edges that the
# clock's rising edge launches; get_property only gives the worst over scenes
proc scene_arrival { pin scene } {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  foreach line [split $text "\n"] {
    if { [regexp {^\(\S+ \^\) r \S+:(\S+) f \S+:(\S+)} $line -> rise fall] } {
      set values [lsearch -all -inline -not [list $rise $fall] ---]
      if { [llength $values] > 0 } {
        return [tcl::mathfunc::min {*}$values]
      }
    }
  }
  return ""
}

# mean late arrival over about 250 pins taken evenly, in each scene
proc scene_means { pins } {
  set step [expr { max(1, [llength $pins] / 250) }]
  set means {}
  foreach scene $::env(CORNERS) {
    set total 0.0
    set count 0
    for { set index 0 } { $index < [llength $pins] } { incr index $step } {
      set arrival [scene_arrival [lindex $pins $index] $scene]
      if { $arrival ne "" } {
        set total [expr { $total + $arrival }]
        incr count
      }
    }
    if { $count == 0 } {
      utl::error FLW 944 "no clock arrival in scene $scene"
    }
    lappend means [expr { $total / $count }]
  }
  return $means
}

# how far behind the ungated mean a gate's registers are aimed, in ps
proc gate_aim { gate } {
  foreach { pattern aim } $::env(CLOCK_GATE_AIMS) {
    if { [string match $pattern [$gate getName]] } {
      return $aim
    }
  }
  return 0.0
}

# offsets of a gate's registers from their aim, slow then fast, and the worse
# of the two as the cost
proc gate_offsets { gate base } {
  set aim [gate_aim $gate]
  set offsets [lmap mean [scene_means [gated_sinks $gate]] reference $base { expr { $mean - $reference - $aim } }]
  return [list [tcl::mathfunc::max {*}[lmap offset $offsets { expr { abs($offset) } }]] {*}$offsets]
}

proc first_buffers { gate } {
  set buffers {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if { [$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]] } {
      lappend buffers [$iterm getInst]
    }
  }
  return $buffers
}

# delay buffers that stand between a gate's clock pin and its tree net
proc gate_delay_count { gate } {
  set count 0
  set net [[$gate findITerm CLK] getNet]
  while { 1 } {
    set driver [net_driver $net]
    if { $driver eq "NULL" || ![string match clkbuf_gate_delay_* [$driver getName]] } {
      return $count
    }
    incr count
    set net [[$driver findITerm A] getNet]
  }
}

# delay buffers between a gate's clock pin and its tree net, placed at the gate
proc set_gate_delay { block gate count } {
  set pin [$gate findITerm CLK]
  while { 1 } {
    set net [$pin getNet]
    set driver [net_driver $net]
    if { $driver eq "NULL" || ![string match clkbuf_gate_delay_* [$driver getName]] } {
      break
    }
    set upstream [[$driver findITerm A] getNet]
    $pin disconnect
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    $pin connect $upstream
  }
  set master [[ord::get_db] findMaster $::env(CLOCK_DELAY_CELL)]
  for { set stage 0 } { $stage < $count } { incr stage } {
    set index [incr ::gate_delay_index]
    set buffer [odb::dbInst_create $block $master "clkbuf_gate_delay_$index"]
    set output [odb::dbNet_create $block "clknet_gate_delay_$index"]
    $output setSigType CLOCK
    $buffer setLocation {*}[$gate getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [$pin getNet]
    $pin disconnect
    [$buffer findITerm Y] connect $output
    $pin connect $output
  }
}

# the pin of a gate's delay chain, or of the gate itself, that a tree net drives
proc chain_input { gate } {
  set pin [$gate findITerm CLK]
  while { 1 } {
    set driver [net_driver [$pin getNet]]
    if { $driver eq "NULL" || ![string match clkbuf_gate_delay_* [$driver getName]] } {
      return $pin
    }
    set pin [$driver findITerm A]
  }
}

# moves a pin to a nearby tree net whose driver arrives within twice the
# gate's worse offset, if that brings the gate nearer its aim; a new wire to
# another net is estimated less well than a buffer, so a move must gain more
# than that error: at 0.9 ns a move that gained 1.9 ps on the estimate landed
# 13 ps further off once routed
proc move_to_tree_net { block gate pin tree_nets reference best estimate } {
  set current [$pin getNet]
  set current_driver [net_driver $current]
  if { $current_driver eq "NULL" } {
    return $best
  }
  set current_arrival [get_property [get_pins [$current_driver getName]/Y] arrival_max_rise]
  lassign [[$pin getInst] getLocation] x0 y0
  set candidates {}
  foreach item $tree_nets {
    lassign $item net driver
    set arrival [get_property [get_pins [$driver getName]/Y] arrival_max_rise]
    lassign [$driver getLocation] x y
    set distance [expr { double(abs($x - $x0) + abs($y - $y0)) / [$block getDbUnitsPerMicron] }]
    set shift [expr { $arrival + $::env(MACRO_CLOCK_WIRE_DELAY) * $distance - $current_arrival }]
    if { $net ne $current && abs($shift) < 2 * [lindex $best 0] } {
      lappend candidates [list [expr { abs($shift + [lindex $best 1]) }] $net]
    }
  }
  foreach candidate [lrange [lsort -real -index 0 $candidates] 0 5] {
    set previous [$pin getNet]
    $pin disconnect
    $pin connect [lindex $candidate 1]
    {*}$estimate
    set trial [gate_offsets $gate [scene_means $reference]]
    if { [lindex $trial 0] < [lindex $best 0] - $::env(CLOCK_GATE_MOVE_GAIN) } {
      set best $trial
    } else {
      $pin disconnect
      $pin connect $previous
      {*}$estimate
    }
  }
  return $best
}

# the tree builder balances a gated branch at one corner only, so each RTL
# gate is trimmed at both: its clock pin may move to a nearby net of the
# ungated tree, and then delay buffers ahead of the gate and the size of the
# buffers right behind it are chosen together. The gate is slow at SS, so the
# load of those buffers weighs more at SS, while tree buffers and delay
# buffers move both corners alike. A change stays only if the worse corner
# improves. Moving the gate along its wire towards the tree was tried and
# left out: the routed branch came out later at SS than without the move,
# where the placement estimate had it earlier.
proc balance_rtl_gates { block estimate } {
  set db [ord::get_db]
  if { ![info exists ::gate_delay_index] } {
    set ::gate_delay_index 0
  }
  set gate_names [lmap gate [rtl_clock_gates $block] { $gate getName }]
  foreach { pattern aim } $::env(CLOCK_GATE_AIMS) {
    if { [lsearch -glob $gate_names $pattern] < 0 } {
      utl::error FLW 949 "clock gate aim $pattern matches no RTL clock gate"
    }
  }
  foreach { root gates } [gates_by_root $block [rtl_clock_gates $block]] {
    set reference [ungated_sinks $block $root]
    if { [llength $reference] == 0 } {
      utl::error FLW 945 "no ungated register on [$root getName]"
    }
    set tree_nets [clock_tree_nets $block $root]
    foreach gate $gates {
      if { [llength [gated_sinks $gate]] == 0 } {
        utl::error FLW 946 "no register behind clock gate [$gate getName]"
      }
      set start [gate_offsets $gate [scene_means $reference]]
      set best $start
      set clock_pin [$gate findITerm CLK]

      set best [move_to_tree_net $block $gate $clock_pin $tree_nets $reference $best $estimate]

      # delay buffers and sizes together. The buffers behind the gate are
      # never made weaker than the tree builder left them: a weak buffer at
      # the head of a wide branch slows its far leaves most, which took the
      # data path branch 27 ps past the rest of the tree in a trial layout,
      # while a delay buffer ahead of the gate moves the branch as a whole
      set buffers [first_buffers $gate]
      set choice [list [gate_delay_count $gate] [lmap buffer $buffers { [$buffer getMaster] getName }]]
      set weakest 0
      foreach buffer $buffers {
        set weakest [expr { max($weakest, [lsearch -exact $::env(CLOCK_BUFFERS) [[$buffer getMaster] getName]]) }]
      }
      for { set count 0 } { $count <= $::env(CLOCK_GATE_DELAY_MAX_STAGES) } { incr count } {
        set_gate_delay $block $gate $count
        {*}$estimate
        set base [scene_means $reference]
        foreach size [lrange $::env(CLOCK_BUFFERS) $weakest end] {
          set master [$db findMaster $size]
          if { $master eq "NULL" } {
            utl::error FLW 947 "clock buffer $size not found"
          }
          foreach buffer $buffers {
            $buffer swapMaster $master
          }
          {*}$estimate
          set trial [gate_offsets $gate $base]
          if { [lindex $trial 0] < [lindex $best 0] } {
            set best $trial
            set choice [list $count [lrepeat [llength $buffers] $size]]
          }
        }
      }
      lassign $choice count masters
      set_gate_delay $block $gate $count
      foreach buffer $buffers master $masters {
        $buffer swapMaster [$db findMaster $master]
      }
      {*}$estimate
      set final [gate_offsets $gate [scene_means $reference]]

      # a delay buffer is a coarse step (about 30 ps at SS), so the chain's
      # input may move to another tree net as well, for the step between
      if { $count > 0 } {
        set final [move_to_tree_net $block $gate [chain_input $gate] $tree_nets $reference $final $estimate]
      }
      puts [format "clock tree: %s aimed %+.1f ps from the ungated mean, off the aim by %+.1f ps (%s) and %+.1f ps (%s),\
        before the trim %+.1f and %+.1f ps; %d delay buffers, %s behind it" \
        [$gate getName] [gate_aim $gate] [lindex $final 1] [lindex $::env(CORNERS) 0] [lindex $final 2] [lindex $::env(CORNERS) 1] \
        [lindex $start 1] [lindex $start 2] $count [join [lsort -unique $masters] ", "]]
    }
  }
  remove_unloaded_clock_buffers $block
}

# a gate that moved to another tree net can leave the buffer that fed it with
# no load, and so can the buffer ahead of that one
proc remove_unloaded_clock_buffers { block } {
  set removed 0
  set found 1
  while { $found } {
    set found 0
    foreach inst [$block getInsts] {
      if { ![string match BUF* [[$inst getMaster] getName]] } {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if { $output eq "NULL" || [$output getSigType] ne "CLOCK" || [llength [$output getBTerms]] > 0 } {
        continue
      }
      set loads [lsearch -all -inline -not [lmap iterm [$output getITerms] { expr { [$iterm isInputSignal] } }] 0]
      if { [llength $loads] == 0 } {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
        set found 1
      }
    }
  }
  puts "clock tree: $removed clock buffers left without a load removed"
}
