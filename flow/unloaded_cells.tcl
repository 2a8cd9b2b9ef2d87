# every placed cell with a signal output must drive a load or a port; taps,
# fill and decap cells have no signal output, so they are not judged. Spare
# cells are listed apart: their outputs are left free for a metal change, and
# only the tie cells of an island drive its spare inputs
set spare_prefix [expr { [info exists ::env(SPARE_PREFIX)] ? $::env(SPARE_PREFIX) : "" }]
set unloaded {}
set spares 0
set spare_ties 0
set judged 0
foreach inst [[ord::get_db_block] getInsts] {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      lappend outputs $iterm
    }
  }
  if { [llength $outputs] == 0 } {
    continue
  }
  incr judged
  set loaded 0
  foreach iterm $outputs {
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      continue
    }
    if { [llength [$net getBTerms]] > 0 } {
      set loaded 1
    }
    foreach load [$net getITerms] {
      if { [$load isInputSignal] && [$load getInst] ne $inst } {
        set loaded 1
      }
    }
  }
  if { $spare_prefix ne "" && [string match ${spare_prefix}* [$inst getName]] } {
    if { $loaded } {
      incr spare_ties
    } else {
      incr spares
    }
    continue
  }
  if { !$loaded } {
    lappend unloaded "[$inst getName] ([[$inst getMaster] getName])"
  }
}
if { $judged == 0 } {
  utl::error FLW 990 "no placed cell with a signal output: nothing to judge"
}
if { $spare_prefix ne "" } {
  puts "unloaded cells: $spares spare cells named ${spare_prefix}* drive nothing by design, and $spare_ties spare ties drive them"
}
if { [llength $unloaded] > 0 } {
  set named [join [lrange $unloaded 0 49] ", "]
  if { [llength $unloaded] > 50 } {
    append named " and [expr { [llength $unloaded] - 50 }] more"
  }
  utl::error FLW 991 "FAIL cells that drive nothing: [llength $unloaded] of $judged: $named"
}
puts "unloaded cells: none of [expr { $judged - $spares - $spare_ties }] other cells with outputs drives nothing"
