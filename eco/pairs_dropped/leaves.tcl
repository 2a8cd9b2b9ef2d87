# clock arrival at the clk_reg leaf nets around an island and at the registers
# that the new registers feed and are fed by, at one corner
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
read_spef $::env(SPEF)

proc arrival { pin } {
  set value [get_property $pin arrival_max_rise]
  if { $value eq "" } {
    error "no clock arrival at [get_full_name $pin]"
  }
  return $value
}

set stream [open $::env(OUT) w]
foreach leaf $::env(LEAVES) {
  set net [get_nets $leaf]
  set times {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    lappend times [arrival $pin]
  }
  if { $times eq {} } {
    error "leaf $leaf drives no clock pin"
  }
  set times [lsort -real $times]
  puts $stream [format "%s leaf %-24s sinks %3d  arrival %6.1f to %6.1f ps" $::env(CORNER) $leaf [llength $times] \
    [lindex $times 0] [lindex $times end]]
}
foreach pattern $::env(PARTNERS) {
  set pins [get_pins -quiet $pattern/CLK]
  if { $pins eq {} } {
    error "no register $pattern"
  }
  foreach pin $pins {
    set net [get_full_name [get_nets -of_objects $pin]]
    puts $stream [format "%s register %-48s on %-24s arrival %6.1f ps" $::env(CORNER) \
      [get_full_name [get_cells -of_objects $pin]] $net [arrival $pin]]
  }
}
close $stream
