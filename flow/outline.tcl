# the floorplan step ends with a timing repair, which must not pick barred cells
set_dont_use $::env(DONT_USE_CELLS)

# instance area of the synthesized netlist on the frozen outline
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master getType] eq "BLOCK" } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}
set instance_area [expr { $cell_area + $macro_area }]

lassign $::env(DIE_AREA) die_x0 die_y0 die_x1 die_y1
lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
set width [expr { $core_x1 - $core_x0 }]
set height [expr { $core_y1 - $core_y0 }]
set utilization [expr { 100.0 * $instance_area / ($width * $height) }]

puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um, width/height %.3f" \
  [expr { $die_x1 - $die_x0 }] [expr { $die_y1 - $die_y0 }] $width $height [expr { $width / $height }]]
puts [format "outline: instance area %.1f um2 (cells %.1f, macros %.1f), utilization %.2f%%" \
  $instance_area $cell_area $macro_area $utilization]

set stream [open $::env(OUTLINE_JSON) w]
puts $stream "\{"
puts $stream [format "  \"core\": \[%.3f, %.3f, %.3f, %.3f\]," $core_x0 $core_y0 $core_x1 $core_y1]
puts $stream [format "  \"die\": \[%.3f, %.3f, %.3f, %.3f\]," $die_x0 $die_y0 $die_x1 $die_y1]
puts $stream [format "  \"cell_area_um2\": %.3f," $cell_area]
puts $stream [format "  \"macro_area_um2\": %.3f," $macro_area]
puts $stream [format "  \"instance_area_um2\": %.3f," $instance_area]
puts $stream [format "  \"utilization_pct\": %.3f" $utilization]
puts $stream "\}"
close $stream
