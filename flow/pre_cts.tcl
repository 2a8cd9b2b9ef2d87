set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set divider [$block findInst $::env(CLOCK_DIVIDER_INSTANCE)]
set reg_gate [$block findInst $::env(CLOCK_REG_GATE)]
set mux [$block findInst $::env(CLOCK_MUX_INSTANCE)]
if { $divider eq "NULL" || $reg_gate eq "NULL" || $mux eq "NULL" } {
  utl::error FLW 940 "clock divider, its clock gate or the clock mux not found"
}

# divider, its next-state gates, the gate that passes every other clk cycle
# and the bypass mux under the clk pin, at the root of the tree
proc net_cells { net } {
  if { $net eq "NULL" } {
    return {}
  }
  return [lmap iterm [$net getITerms] { $iterm getInst }]
}
set divider_output [[$divider findITerm QN] getNet]
set root_cells [list $divider $reg_gate $mux]
foreach inst [concat [net_cells $divider_output] [net_cells [[$mux findITerm B1] getNet]]] {
  if { [lsearch -exact $root_cells $inst] < 0 && ![string match SDF* [[$inst getMaster] getName]] } {
    lappend root_cells $inst
  }
}
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set root_y [expr { [[$block getCoreArea] yMax] - 2 * $row_height }]
foreach inst $root_cells {
  $inst setLocation $root_x $root_y
  set root_x [expr { $root_x + [[$inst getMaster] getWidth] }]
}

# RTL clock gates take a faster cell than the one that the RTL names: a flop
# behind a data path group's gate sits two gates deep, and the tree builder
# holds every other leaf back to that depth
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
if { $gate_master eq "NULL" } {
  utl::error FLW 948 "clock gate cell $::env(CLOCK_GATE_CELL) not found"
}
set swapped_gates 0
foreach inst [$block getInsts] {
  if { [string match $::env(CLOCK_GATE_MASTERS) [[$inst getMaster] getName]]
       && ![string match $::env(MACRO_CLOCK_GATES) [$inst getName]] } {
    $inst swapMaster $gate_master
    incr swapped_gates
  }
}
puts "clock tree: $swapped_gates RTL clock gates on $::env(CLOCK_GATE_CELL)"
detailed_placement

# the divider clock, its gate's clock and the mux's test input are taken off
# the net while the tree is built, so that the tree builder leaves them at its
# root
set ::clock_root_pins [list [$divider findITerm CLK] [$reg_gate findITerm CLK] [$mux findITerm A1]]
foreach iterm $::clock_root_pins {
  if { [$iterm getNet] ne $clock_net } {
    utl::error FLW 941 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not on clk"
  }
  $iterm disconnect
}

# macro clock gates wait off the tree; else the tree builder gives the macros
# a tree of their own, about 150 ps ahead of the registers
set ::macro_clock_gates {}
foreach inst [$block getInsts] {
  if { [string match $::env(MACRO_CLOCK_GATES) [$inst getName]] } {
    set iterm [$inst findITerm CLK]
    if { [$iterm getNet] ne $clock_net } {
      utl::error FLW 942 "macro clock gate [$inst getName] is not on clk"
    }
    $iterm disconnect
    lappend ::macro_clock_gates $inst
  }
}
puts "clock tree: divider, its gate and mux at the root, [llength $::macro_clock_gates] macro clock gates held off the tree"
