read_db $::env(GPL_ODB)
foreach library $::env(CHECK_LIBS) {
  read_liberty $library
}
read_sdc $::env(CHECK_SDC)

set failures {}
set block [ord::get_db_block]
set core [$block getCoreArea]

# every endpoint constrained. A spare register keeps its clock pin on its
# island's low tie until a metal change takes it, so spare pins are dropped
# from the findings, and so is a warning that lists nothing else.
set report $::env(CHECK_DIR)/check_setup.txt
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks > $report
set stream [open $report r]
set lines [split [string trim [read $stream]] "\n"]
close $stream
set findings {}
set spare_pins 0
for {set index 0} {$index < [llength $lines]} {incr index} {
  set warning [lindex $lines $index]
  set listed {}
  set spares 0
  while {[regexp {^\s+(\S+)$} [lindex $lines [expr {$index + 1}]] -> object]} {
    incr index
    if {$::env(SPARE_PREFIX) ne "" && [string match $::env(SPARE_PREFIX)* $object]} {
      incr spares
    } else {
      lappend listed $object
    }
  }
  incr spare_pins $spares
  if {[llength $listed] > 0 || $spares == 0} {
    lappend findings $warning {*}$listed
  }
}
puts "spare cell pins left out of the setup check: $spare_pins"
if {[llength $findings] > 0} {
  lappend failures "unconstrained or unclocked endpoints, see $report"
}

# macros inside the core, on the grid, apart
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend failures "macro $name off the manufacturing grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name not fixed ([$inst getPlacementStatus])"
  }
  foreach other $macros {
    if {$other eq $inst || [string compare [$other getName] $name] <= 0} {
      continue
    }
    set second [$other getBBox]
    if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] &&
        [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
}

# every supply pin on a supply net
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial]} {
      incr unconnected
      if {$unconnected <= 5} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] unconnected"
      }
    }
  }
}
if {$unconnected > 5} {
  lappend failures "[expr {$unconnected - 5}] more supply pins unconnected"
}
foreach net {VDD VSS} {
  # cells are not on rows yet, so only the grid itself is checked here
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "supply $net: $message"
  }
}

# layouts for the early sign-off and the equivalence proof
write_def $::env(CHECK_DIR)/global.def
write_verilog $::env(CHECK_DIR)/global.v

puts "macros checked: [llength $macros]"
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "global placement checks passed"
exit 0
