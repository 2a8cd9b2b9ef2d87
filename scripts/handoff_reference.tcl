foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design slice_encoder
read_spef $::env(SPEF)
read_sdc $::env(READ_SDC)

set out [open $::env(TABLE) w]

# clock arrival at each reference pin, midway between early and late as the pin is chosen
set file [open $::env(READ_SDC)]
set text [read $file]
close $file
set references [regexp -all -inline {\-clock (\S+) -reference_pin \[get_pins \{([^\}]+)\}\]} $text]
if { ![llength $references] } {
  error "no reference pin in $::env(READ_SDC)"
}
worst_slack -max
foreach {match clock pin} $references {
  set rise [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while { [$paths has_next] } {
      set path [$paths next]
      if { [regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] && $name eq $clock } {
        lappend times [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
  }
  if { ![llength $times] } {
    error "no propagated rising edge of $clock at $pin"
  }
  set arrival [expr { ([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2 - $rise }]
  puts $out "reference $clock $pin [format %.2f $arrival]"
}

# worst clocked port path of each port
set sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend sources [get_full_name $source]
  }
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if { $name in $sources } {
    continue
  }
  set direction [get_property $port direction]
  set side [expr { $direction eq "input" ? "-from" : "-to" }]
  set worst {}
  set budget_clock -
  foreach delay {max min} {
    set slack -
    foreach path [find_timing_paths $side $port -path_delay $delay -group_path_count 100] {
      set clock [get_property $path [expr { $direction eq "input" ? "startpoint_clock" : "endpoint_clock" }]]
      if { $clock eq "NULL" || $clock eq "" } {
        continue
      }
      set budget_clock [get_name $clock]
      set value [get_property $path slack]
      if { $slack eq "-" || $value < $slack } {
        set slack [format %.2f $value]
      }
    }
    lappend worst $slack
  }
  puts $out "port $name $direction $budget_clock [join $worst { }]"
}
close $out
exit 0
