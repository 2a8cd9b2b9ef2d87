set part $::env(CENSUS_PART)
set out [open $::env(CENSUS_OUT) w]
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
read_def $::env(DEF)
set block [ord::get_db_block]

proc is_hold { inst } {
  return [regexp {^hold[0-9]+$} [$inst getName]]
}

proc is_buffer { inst } {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } {
      return $bterm
    }
  }
  return NULL
}

# driver of a net seen through buffers: an instance, "port" or "undriven"
proc source_of { net } {
  for { set depth 0 } { $depth < 64 && $net ne "NULL" } { incr depth } {
    set driver [driver_of $net]
    if { $driver eq "NULL" } {
      return undriven
    }
    if { [string match *dbBTerm* $driver] } {
      return port
    }
    set inst [$driver getInst]
    if { ![is_buffer $inst] || [string match scan_in_buffer_* [$inst getName]] } {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return undriven
}

# cause of a hold check at a pin: what it belongs to and what drives it
proc cause_of { iterm } {
  if { [string match *dbBTerm* $iterm] } {
    return output_port
  }
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  if { [$master isBlock] } {
    return sram
  }
  if { [string match scan_lockup_* [$inst getName]] } {
    return lockup
  }
  if { $pin eq "SI" } {
    set source [source_of [$iterm getNet]]
    if { $source in {port undriven} } {
      return scan_in_port
    }
    if { [string match scan_in_buffer_* [$source getName]] } {
      return scan_in_port
    }
    if { [string match scan_lockup_* [$source getName]] } {
      return lockup
    }
    if { [[$source getMaster] isSequential] } {
      return scan
    }
    return si_from_logic
  }
  if { [string match ICG* [$master getName]] } {
    return clock_gate_[string tolower $pin]
  }
  if { [$master isSequential] } {
    if { $pin eq "D" } {
      return d_pin
    }
    return flop_[string tolower $pin]
  }
  return logic
}

# checks a few gates behind logic inputs, where a chain feeds no check itself
proc checks_behind { iterms } {
  set found {}
  set seen {}
  for { set level 0 } { $level < 8 && [llength $iterms] > 0 && [llength $found] < 200 } { incr level } {
    set next {}
    foreach iterm $iterms {
      if { [string match *dbBTerm* $iterm] || [cause_of $iterm] ne "logic" } {
        lappend found $iterm
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if { ![$output isOutputSignal] || [$output getNet] eq "NULL" || [dict exists $seen [$output getNet]] } {
          continue
        }
        dict set seen [$output getNet] 1
        foreach load [[$output getNet] getITerms] {
          if { [$load isInputSignal] } {
            lappend next $load
          }
        }
        lappend next {*}[[$output getNet] getBTerms]
      }
    }
    set iterms $next
  }
  return $found
}

proc endpoint_name { iterm } {
  if { [string match *dbBTerm* $iterm] } {
    return [$iterm getName]
  }
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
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
    utl::error FLW 960 "no hold buffers in $::env(CTS_DEF)"
  }

  # instances by kind
  set kinds {hold 0 rebuffer 0 port 0 tree 0 other 0 rebuilt 0 spare 0}
  set patterns {}
  set placed 0
  set macros 0
  set physical 0
  set others {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if { [$master isEndCap] || [$master isFiller] || [string match TAPCELL* [$master getName]] \
         || [string match DECAP* [$master getName]] } {
      incr physical
      continue
    }
    if { [$master isBlock] } {
      incr macros
      continue
    }
    incr placed
    set kind ""
    switch -regexp -- $name {
      {^hold[0-9]+$} { set kind hold }
      {^rebuffer[0-9]+$} { set kind rebuffer }
      {^(input|output)[0-9]+$} -
      {^scan_(in|out)_buffer_[0-9]+$} { set kind port }
      {^clkbuf_} -
      {^macro_clock_buffer_[0-9]+$} -
      {^clk_reg_delay_buffer_[0-9]+$} { set kind tree }
      {^remap[0-9]+$} { set kind rebuilt }
    }
    # spare cells, buffers among them, come from the floorplan and not from a repair
    if { $::env(SPARE_PREFIX) ne "" && [string match $::env(SPARE_PREFIX)* $name] } {
      set kind spare
    }
    if { $kind eq "" && ![string match u_* $name] && ![regexp {^_[0-9_]+_$} $name] \
         && [regexp {^(BUF|INV|HB)} [$master getName]] } {
      set kind other
      lappend others $inst
    }
    if { $kind ne "" } {
      dict incr kinds $kind
      regsub -all {[0-9]+} $name N pattern
      dict set patterns $kind $pattern 1
    }
  }
  dict for {kind count} $kinds {
    set names [expr { [dict exists $patterns $kind] ? [join [lsort [dict keys [dict get $patterns $kind]]] " "] : "-" }]
    line kind $kind $count $names
  }
  line placed placed_cells $placed
  line placed macros $macros
  line placed instances [expr { $placed + $macros }]
  line placed physical $physical

  # each hold buffer: the stage that added it and the checks that its chain feeds
  foreach inst [$block getInsts] {
    if { ![is_hold $inst] } {
      continue
    }
    set stage [expr { [dict exists $tree_stage [$inst getName]] ? "cts" : "route" }]
    set ends {}
    set nets [list [[$inst findITerm Y] getNet]]
    while { [llength $nets] > 0 } {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        if { [is_hold [$iterm getInst]] } {
          lappend nets [[[$iterm getInst] findITerm Y] getNet]
        } else {
          lappend ends $iterm
        }
      }
      foreach bterm [$net getBTerms] {
        lappend ends $bterm
      }
    }
    set direct [lmap iterm $ends { expr { [cause_of $iterm] eq "logic" ? [continue] : $iterm } }]
    if { [llength $direct] == 0 } {
      set direct [checks_behind $ends]
      set via logic
    } else {
      set via direct
    }
    set causes {}
    set names {}
    foreach iterm $direct {
      dict set causes [cause_of $iterm] 1
      lappend names [endpoint_name $iterm]
    }
    if { [llength $direct] == 0 } {
      dict set causes logic 1
    }
    line buffer [$inst getName] $stage $via [join [lsort [dict keys $causes]] ,] [join $names " "]
  }

  # buffers of kind other, with the loads left on their input and those moved
  # behind them; a reset pin or block input left alone marks a noise cure
  foreach inst $others {
    set loads {}
    foreach side {A Y} {
      foreach iterm [[[$inst findITerm $side] getNet] getITerms] {
        if { [$iterm isInputSignal] && [$iterm getInst] ne $inst } {
          dict set loads $side [cause_of $iterm] 1
        }
      }
    }
    set kept [expr { [dict exists $loads A] ? [join [lsort [dict keys [dict get $loads A]]] ,] : "-" }]
    set moved [expr { [dict exists $loads Y] ? [join [lsort [dict keys [dict get $loads Y]]] ,] : "-" }]
    line other [$inst getName] [[$inst getMaster] getName] [[[$inst findITerm A] getNet] getName] $kept $moved
  }
  line done layout
  close $out
  exit 0
}

# a mode: worst hold with the buffers on extracted and estimated wires, then
# every check under the margin with the hold buffers taken out
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_RC)
set margin $::env(HOLD_MARGIN)

proc hold_worst { wires } {
  foreach corner {slow fast} {
    line worst $::part $corner $wires [format %.2f [worst_slack -min -corner $corner]]
  }
}

set spef [file rootname $::env(CENSUS_OUT)].spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef
hold_worst extracted

# the estimate needs global routes, which the router makes only for nets
# without wires
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTING_LAYER_ADJUSTMENT)
global_route -allow_congestion
estimate_parasitics -global_routing
hold_worst estimated

set holds {}
foreach inst [$block getInsts] {
  if { [is_hold $inst] } {
    lappend holds [$inst getName]
  }
}
remove_buffers [get_cells $holds]
set left 0
foreach inst [$block getInsts] {
  incr left [is_hold $inst]
}
if { $left > 0 } {
  utl::error FLW 961 "$left hold buffers are left after remove_buffers"
}
line removed $part [llength $holds]
global_route -allow_congestion
estimate_parasitics -global_routing
hold_worst without_hold_buffers

foreach corner {slow fast} {
  set seen {}
  foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 1000000 \
                  -endpoint_path_count 1 -slack_max $margin] {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    set slack [get_property $path slack]
    if { [dict exists $seen $name] && [dict get $seen $name] <= $slack } {
      continue
    }
    dict set seen $name $slack
    set db_pin [sta::sta_to_db_pin $pin]
    if { $db_pin eq "NULL" } {
      set db_pin [[ord::get_db_block] findBTerm $name]
    }
    dict set causes $name [cause_of $db_pin]
    dict set ends $name [endpoint_name $db_pin]
  }
  dict for {name slack} $seen {
    line endpoint $part $corner [dict get $ends $name] [dict get $causes $name] [format %.3f $slack]
  }
}
line done $part
close $out
