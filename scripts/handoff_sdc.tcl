foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design slice_encoder
read_spef $::env(SPEF)

# the port budgets follow the built tree, as at sign-off
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)

set file [open $::env(MODE_SDC)]
set lines [split [string trimright [read $file] "\n"] "\n"]
close $file

set corner $::env(CORNER)
set resolved {}
set propagated 0
foreach line $lines {
  if { [regexp {^source .*/sdc\.tcl$} $line] } {
    continue
  }
  if { [regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> name clock] } {
    set words [at_mean_arrival $clock]
    if { [lsearch -exact $words -reference_pin] < 0 } {
      error "$clock has no reference pin: is the clock tree in the netlist?"
    }
    set pin [get_full_name [lindex $words [expr { [lsearch -exact $words -reference_pin] + 1 }]]]
    set mean [format %.1f [mean_clock_arrival $clock]]
    lappend resolved "# $clock from the register nearest its mean arrival ($mean ps at $corner)"
    lappend resolved "set $name \[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"
    continue
  }
  lappend resolved $line
  if { !$propagated && [regexp {^set_clock_uncertainty -hold } $line] } {
    lappend resolved ""
    lappend resolved "# the netlist carries the routed clock tree, so every clock is propagated"
    lappend resolved "set_propagated_clock \[all_clocks\]"
    set propagated 1
  }
}

set text [join $resolved "\n"]
if { !$propagated } {
  error "no set_clock_uncertainty -hold line to place set_propagated_clock after"
}
foreach word {at_mean_arrival mean_clock_arrival clock_tree_built /opt/signoff} {
  if { [string first $word $text] >= 0 } {
    error "$word is left in the constraints of $::env(MODE)"
  }
}

set file [open $::env(OUT_SDC) w]
puts $file $text
close $file
exit 0
