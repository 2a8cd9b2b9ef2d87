set block [ord::get_db_block]
set db [ord::get_db]
set ::dbu [$block getDbUnitsPerMicron]
set prefix $::env(SPARE_PREFIX)
set pitch [expr { $::env(SPARE_PITCH_UM) * $::dbu }]
set reach [expr { $::env(SPARE_REACH_UM) * $::dbu }]
lassign $::env(SPARE_DENSE_AREA) dense_x0 dense_y0 dense_x1 dense_y1
foreach name {dense_x0 dense_y0 dense_x1 dense_y1} {
  set $name [expr { round([set $name] * $::dbu) }]
}
set ::core [$block getCoreArea]

# spare cells are placed once, before global placement
foreach inst [$block getInsts] {
  if { [string match ${prefix}* [$inst getName]] } {
    utl::error FLW 960 "spare cell [$inst getName] is already in the database"
  }
}

# areas that hold no standard cell: macros with their halos
set ::blocked {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  set grow [expr { $halo eq "NULL" ? 0 : [$halo xMax] }]
  lappend ::blocked [list [expr { [$box xMin] - $grow }] [expr { [$box yMin] - $grow }] \
                        [expr { [$box xMax] + $grow }] [expr { [$box yMax] + $grow }]]
}

proc is_blocked { x y } {
  foreach box $::blocked {
    lassign $box x0 y0 x1 y1
    if { $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 } {
      return 1
    }
  }
  return 0
}

# points of the standard-cell area on a 2 um grid, the coverage is judged on
set step [expr { 2 * $::dbu }]
set samples {}
for { set y [expr { [$::core yMin] + $step / 2 }] } { $y < [$::core yMax] } { incr y $step } {
  for { set x [expr { [$::core xMin] + $step / 2 }] } { $x < [$::core xMax] } { incr x $step } {
    if { ![is_blocked $x $y] } {
      lappend samples [list $x $y]
    }
  }
}

# island centres on a square grid; a centre in a macro moves to the nearest
# free sample, as long as that stays within half a pitch
set centres {}
set columns [expr { int(ceil(([$::core xMax] - [$::core xMin]) / $pitch)) }]
set rows_of_grid [expr { int(ceil(([$::core yMax] - [$::core yMin]) / $pitch)) }]
set span_x [expr { double([$::core xMax] - [$::core xMin]) / $columns }]
set span_y [expr { double([$::core yMax] - [$::core yMin]) / $rows_of_grid }]
for { set j 0 } { $j < $rows_of_grid } { incr j } {
  for { set i 0 } { $i < $columns } { incr i } {
    set x [expr { round([$::core xMin] + ($i + 0.5) * $span_x) }]
    set y [expr { round([$::core yMin] + ($j + 0.5) * $span_y) }]
    if { [is_blocked $x $y] } {
      set best {}
      set best_distance [expr { $pitch / 2 }]
      foreach sample $samples {
        set distance [expr { hypot([lindex $sample 0] - $x, [lindex $sample 1] - $y) }]
        if { $distance < $best_distance } {
          set best $sample
          set best_distance $distance
        }
      }
      if { $best eq {} } {
        continue
      }
      lassign $best x y
    }
    lappend centres [list $x $y]
  }
}

proc nearest_distance { point centres } {
  set best 1e12
  foreach centre $centres {
    set distance [expr { hypot([lindex $point 0] - [lindex $centre 0], [lindex $point 1] - [lindex $centre 1]) }]
    if { $distance < $best } {
      set best $distance
    }
  }
  return $best
}

# an island is added at the farthest sample until every sample is within reach
while { 1 } {
  set worst {}
  set worst_distance 0
  foreach sample $samples {
    set distance [nearest_distance $sample $centres]
    if { $distance > $worst_distance } {
      set worst $sample
      set worst_distance $distance
    }
  }
  if { $worst_distance <= $reach } {
    break
  }
  lappend centres $worst
}

# occupied sites of each row: taps and macros, then the spares as they go down
set ::rows [$block getRows]
set ::site_width [[lindex $::rows 0] getSpacing]
foreach row $::rows {
  set ::occupied($row) {}
}
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] } {
    continue
  }
  set box [$inst getBBox]
  foreach row $::rows {
    set row_box [$row getBBox]
    if { [$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin] } {
      lappend ::occupied($row) [list [$box xMin] [$box xMax]]
    }
  }
}
foreach box $::blocked {
  lassign $box x0 y0 x1 y1
  foreach row $::rows {
    set row_box [$row getBBox]
    if { $y0 < [$row_box yMax] && $y1 > [$row_box yMin] } {
      lappend ::occupied($row) [list $x0 $x1]
    }
  }
}

# first free run of sites in a row at or after x, for a cell of the given width
proc free_x { row x width } {
  set row_box [$row getBBox]
  set origin [$row_box xMin]
  set x [expr { $origin + (($x - $origin + $::site_width - 1) / $::site_width) * $::site_width }]
  set moved 1
  while { $moved } {
    set moved 0
    if { $x + $width > [$row_box xMax] } {
      return -1
    }
    foreach span $::occupied($row) {
      lassign $span x0 x1
      if { $x < $x1 && $x + $width > $x0 } {
        set x [expr { $origin + (($x1 - $origin + $::site_width - 1) / $::site_width) * $::site_width }]
        set moved 1
      }
    }
  }
  return $x
}

# the mix of an island, and twice that where the logic is densest
set mix {}
foreach { master_name count } $::env(SPARE_MIX) {
  if { [$db findMaster $master_name] eq "NULL" } {
    utl::error FLW 961 "spare master $master_name is not in the libraries"
  }
  lappend mix $master_name $count
}
set tie_low [$db findMaster $::env(SPARE_TIE_LOW)]
set tie_high [$db findMaster $::env(SPARE_TIE_HIGH)]
if { $tie_low eq "NULL" || $tie_high eq "NULL" } {
  utl::error FLW 962 "spare tie masters $::env(SPARE_TIE_LOW) $::env(SPARE_TIE_HIGH) are not in the libraries"
}

# a cell goes into the row nearest the centre that has room within the island's span
proc place_cell { inst x y } {
  set width [[$inst getMaster] getWidth]
  set candidates [lsort -real -index 0 [lmap row $::rows {
    set row_box [$row getBBox]
    list [expr { abs(([$row_box yMin] + [$row_box yMax]) / 2.0 - $y) }] $row
  }]]
  set limit [expr { $x + $::island_half_width }]
  foreach candidate [lrange $candidates 0 79] {
    set row [lindex $candidate 1]
    set start [expr { max($x - $::island_half_width, [[$row getBBox] xMin]) }]
    set left [free_x $row $start $width]
    if { $left < 0 || $left + $width > $limit } {
      continue
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $left [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    lappend ::occupied($row) [list $left [expr { $left + $width }]]
    return
  }
  utl::error FLW 963 "no room for spare cell [$inst getName] near [expr { $x / $::dbu }] [expr { $y / $::dbu }]"
}

set ::island_half_width [expr { round($::env(SPARE_ISLAND_WIDTH_UM) * $::dbu / 2) }]
set centres [lsort -command { apply { { a b } {
  set order [expr { [lindex $a 1] - [lindex $b 1] }]
  expr { $order != 0 ? $order : [lindex $a 0] - [lindex $b 0] }
} } } $centres]

set list_stream [open $::env(SPARE_LIST) w]
set island 0
set cells 0
set dense 0
array set by_master {}
foreach centre $centres {
  lassign $centre x y
  set label [format "${prefix}i%02d" $island]
  set copies 1
  if { $x >= $dense_x0 && $x <= $dense_x1 && $y >= $dense_y0 && $y <= $dense_y1 } {
    set copies 2
    incr dense
  }

  # the island's ties first, at its centre; spare inputs hang on their nets
  set low_net [odb::dbNet_create $block ${label}_tie_low]
  set high_net [odb::dbNet_create $block ${label}_tie_high]
  foreach { tie net } [list $tie_low $low_net $tie_high $high_net] {
    set suffix [expr { $tie eq $tie_low ? "tielo" : "tiehi" }]
    set inst [odb::dbInst_create $block $tie ${label}_$suffix]
    [lindex [lmap iterm [$inst getITerms] { expr { [$iterm isOutputSignal] ? $iterm : [continue] } }] 0] connect $net
    place_cell $inst $x $y
    $inst setDoNotTouch 1
  }

  # inverters and buffers read the high tie, every other input the low one,
  # so that each tie has loads; spare outputs stay unconnected
  set count 0
  foreach { master_name number } $mix {
    set master [$db findMaster $master_name]
    set kind [string tolower [lindex [split $master_name _] 0]]
    for { set copy 0 } { $copy < $number * $copies } { incr copy } {
      set inst [odb::dbInst_create $block $master ${label}_${kind}_$copy]
      set net [expr { [regexp {^(INV|BUF)} $master_name] ? $high_net : $low_net }]
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] } {
          $iterm connect $net
        }
      }
      place_cell $inst $x $y

      # the tree builder stops on a dont_touch register, so registers are left
      # free; nothing in the flow reaches them, since their nets are dont_touch
      if { ![$master isSequential] } {
        $inst setDoNotTouch 1
      }
      incr count
      incr by_master($master_name)
    }
  }
  # an ODB dont_touch net takes no new pin, so a metal change clears it first
  $low_net setDoNotTouch 1
  $high_net setDoNotTouch 1
  incr cells $count
  incr island
}

foreach inst [$block getInsts] {
  if { ![string match ${prefix}* [$inst getName]] } {
    continue
  }
  set box [$inst getBBox]
  set island_name [lindex [split [$inst getName] _] 0]_[lindex [split [$inst getName] _] 1]
  puts $list_stream [format "%s %s %s %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] \
    [string range $island_name [string length $prefix] end] \
    [expr { double([$box xMin]) / $::dbu }] [expr { double([$box yMin]) / $::dbu }] [$inst getOrient]]
}
close $list_stream

global_connect

# coverage as placed
set worst 0
foreach sample $samples {
  set distance [nearest_distance $sample $centres]
  if { $distance > $worst } {
    set worst $distance
  }
}

# a change of the planned size must find its cells within reach of every
# point: each entry of the plan is a set of masters and the count that the
# spares of those masters within reach must reach together
set change_reach [expr { $::env(SPARE_CHANGE_REACH_UM) * $::dbu }]
set spare_points {}
foreach inst [$block getInsts] {
  if { [string match ${prefix}* [$inst getName]] } {
    set box [$inst getBBox]
    lappend spare_points [list [[$inst getMaster] getName] \
      [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  }
}
set short 0
set first_short {}
foreach sample $samples {
  lassign $sample px py
  array unset near
  foreach item $spare_points {
    lassign $item master_name x y
    if { hypot($x - $px, $y - $py) <= $change_reach } {
      incr near($master_name)
    }
  }
  foreach { masters needed } $::env(SPARE_CHANGE) {
    set found 0
    foreach master_name [split $masters +] {
      if { [info exists near($master_name)] } {
        incr found $near($master_name)
      }
    }
    if { $found < $needed } {
      incr short
      if { $first_short eq {} } {
        set first_short [format "%s at %.1f %.1f um: %d of %d" $masters [expr { $px / $::dbu }] [expr { $py / $::dbu }] $found $needed]
      }
      break
    }
  }
}
if { $short > 0 } {
  utl::error FLW 964 "spares: $short points lack the planned change within $::env(SPARE_CHANGE_REACH_UM) um, first $first_short"
}

# utilization on the frozen outline with the spares counted
set spare_area 0.0
foreach inst [$block getInsts] {
  if { [string match ${prefix}* [$inst getName]] } {
    set master [$inst getMaster]
    set spare_area [expr { $spare_area + double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu }]
  }
}
set stream [open $::env(OUTLINE_JSON)]
set outline [read $stream]
close $stream
regexp {"cell_area_um2": ([0-9.]+)} $outline -> cell_area
regexp {"macro_area_um2": ([0-9.]+)} $outline -> macro_area
set core_area [expr { double([$::core dx]) * [$::core dy] / $::dbu / $::dbu }]
set instance_area [expr { $cell_area + $spare_area + $macro_area }]
set utilization [expr { 100.0 * $instance_area / $core_area }]
regsub {"instance_area_um2": [0-9.]+} $outline [format {"instance_area_um2": %.3f} $instance_area] outline
regsub {"utilization_pct": [0-9.]+} $outline [format {"utilization_pct": %.3f} $utilization] outline
regsub {"macro_area_um2"} $outline [format {"spare_area_um2": %.3f,
  "macro_area_um2"} $spare_area] outline
set stream [open $::env(OUTLINE_JSON) w]
puts -nonewline $stream $outline
close $stream

puts [format "spares: %d islands (%d with the double mix), %d spare cells and %d ties, %.1f um2" \
  $island $dense $cells [expr { 2 * $island }] $spare_area]
puts [format "spares: every point of the standard-cell area within %.1f um of an island" [expr { $worst / $::dbu }]]
puts [format "spares: a change of the planned size within %s um of every one of %d points" $::env(SPARE_CHANGE_REACH_UM) [llength $samples]]
puts [format "spares: utilization %.2f%% with the spares" $utilization]
foreach master_name [lsort [array names by_master]] {
  puts [format "spares: %-24s %d" $master_name $by_master($master_name)]
}
