set_thread_count $::env(THREADS)
foreach lef $::env(LEFS) {
  read_lef $lef
}

# views, parasitics and workload activity of the registers and the clock cells
set libs {}
set spef ""
set roles {}
set activity {}
set stream [open $::env(PINS) r]
while { [gets $stream text] >= 0 } {
  set fields [split $text \t]
  switch -- [lindex $fields 0] {
    lib { lappend libs [lindex $fields 1] }
    spef { set spef [lindex $fields 1] }
    cell { dict set roles [lindex $fields 1] [lindex $fields 2] }
    pin { dict set activity [lindex $fields 1]/[lindex $fields 2] [lrange $fields 3 4] }
    default { utl::error FLW 970 "$::env(PINS): line not parsed: $text" }
  }
}
close $stream
if { [llength $libs] == 0 || $spef eq "" } {
  utl::error FLW 972 "$::env(PINS) names no Liberty view or no parasitics"
}
foreach lib $libs {
  read_liberty $lib
}
read_def $::env(DEF)
read_spef $spef
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(PORTS_SDC)
set scene [sta::cmd_scene]

# workload activity on their pins
set cells {}
foreach inst [get_cells *] {
  set name [string map {\\ {}} [get_full_name $inst]]
  if { ![dict exists $roles $name] } {
    continue
  }
  lappend cells $inst $name [dict get $roles $name]
  foreach pin [get_pins -of_objects $inst] {
    set key $name/[get_property $pin lib_pin_name]
    if { [dict exists $activity $key] } {
      lassign [dict get $activity $key] density duty
      set_power_activity -pins $pin -density [expr { $density * 1e-9 }] -duty $duty
    }
  }
}
if { [llength $cells] != 3 * [dict size $roles] } {
  utl::error FLW 971 "[expr { [llength $cells] / 3 }] of [dict size $roles] cells found in the layout"
}

set out [open $::env(OUT) w]
proc line { args } {
  puts $::out [join $args \t]
}

# power of each cell at the workload, and the loads of the clock nets
set registers {}
foreach {inst name role} $cells {
  lassign [sta::instance_power $inst $scene] internal switching leakage
  if { "register" in $role } {
    dict set registers $name [list $inst $internal $switching $leakage]
  } else {
    line cell $name $internal $switching $leakage
  }
  if { "clock" ni $role } {
    continue
  }
  foreach pin [get_pins -of_objects $inst] {
    if { [get_property $pin direction] ne "output" || [$pin net] eq "NULL" } {
      continue
    }
    set net [$pin net]
    line wire [get_full_name $net] $name [$net wire_capacitance $scene max] [$net capacitance $scene max]
    foreach load [get_pins -of_objects $net] {
      if { [get_property $load direction] ne "input" } {
        continue
      }
      set port [get_property $load liberty_port]
      set cap [expr { max([$port capacitance rise max], [$port capacitance fall max]) }]
      line load [get_full_name $net] [string map {\\ {}} [get_full_name [$load instance]]] \
        [get_property $load lib_pin_name] $cap
    }
  }
}

# the registers again with only the clock pin toggling; the duty of every pin stays, so the
# states under which the clock tables apply keep their weights. Every activity is set before
# any power is asked for, because each change makes the timer start its power anew.
dict for {name values} $registers {
  foreach pin [get_pins -of_objects [lindex $values 0]] {
    if { [get_property $pin is_register_clock] } {
      continue
    }
    set duty 0.5
    set key $name/[get_property $pin lib_pin_name]
    if { [dict exists $activity $key] } {
      set duty [lindex [dict get $activity $key] 1]
    }
    set_power_activity -pins $pin -density 0 -duty $duty
  }
}
dict for {name values} $registers {
  lassign $values inst internal switching leakage
  set clock_only [lindex [sta::instance_power $inst $scene] 0]
  line register $name $internal $switching $leakage $clock_only
}
line done
close $out
