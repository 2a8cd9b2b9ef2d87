set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr { double([$die xMax]) / $dbu }]

# the band between the macro rows, from the placed line store
set band_low 0
set band_high [expr { double([$die yMax]) / $dbu }]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne $::env(LINE_STORE_MACRO) } {
    continue
  }
  set box [$inst getBBox]
  set low [expr { double([$box yMin]) / $dbu }]
  set high [expr { double([$box yMax]) / $dbu }]
  if { $low < $band_high / 2 } {
    set band_low [expr { max($band_low, $high + $::env(MACRO_HALO_UM)) }]
  } else {
    set band_high [expr { min($band_high, $low - $::env(MACRO_HALO_UM)) }]
  }
}

set band [format "%.3f-%.3f" $band_low $band_high]

# every other pin keeps its edge, order and place of release 1.1: a fraction
# of the band on the west and east edges, of the die width on the north and
# south edges, on the nearest track of its layer past the pin before it
proc pin_shape { layer } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set width [expr { double([$layer getWidth]) / $dbu }]
  set area [expr { double([$layer getArea]) / $dbu / $dbu }]
  set length [expr { 2.0 * ceil(max(2 * $width, 1.5 * $area / $width) * $dbu / 2) / $dbu }]
  return [list $width $length]
}

# clock at the centre of the north edge
set clock_layer [[ord::get_db_tech] findLayer $::env(IO_PLACER_V)]
set tracks [[$block findTrackGrid $clock_layer] getGridX]
set middle [expr { [$die xMax] / 2 }]
set clock_track [lindex $tracks 0]
foreach track $tracks {
  if { abs($track - $middle) < abs($clock_track - $middle) } {
    set clock_track $track
  }
}
set stream [open $::env(PIN_ORDER_FILE)]
set placed_pins 0
while { [gets $stream line] >= 0 } {
  if { [string match "#*" $line] || [string trim $line] eq "" } {
    continue
  }
  if { [llength $line] != 4 } {
    utl::error FLW 925 "pin order line not read: $line"
  }
  lassign $line edge name layer_name fraction
  if { $name eq "clk" } {
    if { [info exists last($edge)] && $last($edge) >= $clock_track } {
      utl::error FLW 930 "pins west of clk reach the centre of the north edge"
    }
    set last($edge) $clock_track
    continue
  }
  if { [get_ports -quiet $name] eq "" } {
    utl::error FLW 926 "pin $name of the pin order is not a port"
  }
  set layer [[ord::get_db_tech] findLayer $layer_name]
  lassign [pin_shape $layer] width length
  set grid [$block findTrackGrid $layer]
  if { $edge eq "west" || $edge eq "east" } {
    set tracks [$grid getGridY]
    set along [expr { ($band_low + $fraction * ($band_high - $band_low)) * $dbu }]
  } else {
    set tracks [$grid getGridX]
    set along [expr { $fraction * [$die xMax] }]
  }
  if { ![info exists last($edge)] } {
    set last($edge) -1
  }
  set best ""
  foreach track $tracks {
    if { $track <= $last($edge) } {
      continue
    }
    if { $best eq "" || abs($track - $along) < abs($best - $along) } {
      set best $track
    }
  }
  if { $best eq "" } {
    utl::error FLW 929 "no free track left for pin $name on the $edge edge"
  }
  set last($edge) $best
  set position [expr { double($best) / $dbu }]
  switch $edge {
    west  { set location [list [expr { $length / 2 }] $position]; set size [list $length $width] }
    east  { set location [list [expr { $die_width - $length / 2 }] $position]; set size [list $length $width] }
    south { set location [list $position [expr { $length / 2 }]]; set size [list $width $length] }
    north { set location [list $position [expr { double([$die yMax]) / $dbu - $length / 2 }]]; set size [list $width $length] }
    default { utl::error FLW 927 "pin order edge $edge unknown" }
  }
  place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size
  incr placed_pins
}
close $stream
set signal_ports [expr { [llength [get_ports *]] - [llength [get_ports -quiet {VDD VSS}]] }]
if { $placed_pins + 1 != $signal_ports } {
  utl::error FLW 928 "pin order places $placed_pins pins and clk, the block has $signal_ports signal ports"
}

set clock_x [expr { double($clock_track) / $dbu }]
set pin_width [expr { double([$clock_layer getWidth]) / $dbu }]
set min_area [expr { double([$clock_layer getArea]) / $dbu / $dbu }]
set pin_length [expr { 2.0 * ceil(max(2 * $pin_width, 1.5 * $min_area / $pin_width) * $dbu / 2) / $dbu }]
place_pin -pin_name clk -layer $::env(IO_PLACER_V) \
  -location [list $clock_x [expr { double([$die yMax]) / $dbu - $pin_length / 2 }]] \
  -pin_size [list $pin_width $pin_length]
puts "pins: band $band um on the west and east edges, $placed_pins pins in the order of release 1.1, clk at $clock_x um on the north edge"
