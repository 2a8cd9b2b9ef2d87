set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::scan_leaf_penalty [expr { $::env(SCAN_LEAF_PENALTY_UM) * $dbu }]

# scan elements by the names that the chain file gives them
set ::scan_elements {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match $::env(SPARE_PREFIX)* [$inst getName]] } {
    continue
  }
  if { [string match SDFH* $master] || [string match scan_lockup_* [$inst getName]] } {
    dict set ::scan_elements [string map {\\ {}} [$inst getName]] $inst
  }
}

set headers {}
set chains {}
set stream [open $::env(SCAN_CHAINS_FILE) r]
while { [gets $stream text] >= 0 } {
  if { [lindex $text 0] eq "chain" } {
    dict set headers [lindex $text 1] $text
  } else {
    lassign $text chain position name master clock
    if { ![dict exists $::scan_elements $name] } {
      utl::error FLW 950 "scan element $name of chain $chain not found"
    }
    dict lappend chains $chain [list $name $master $clock]
  }
}
close $stream

proc element_inst { element } {
  return [dict get $::scan_elements [lindex $element 0]]
}

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# a link costs its length, and a change of leaf net costs the penalty on top
proc link_cost { a b } {
  set cost [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
  if { [lindex $a 2] ne [lindex $b 2] } {
    set cost [expr { $cost + $::scan_leaf_penalty }]
  }
  return $cost
}

# 2-opt within a window, ends fixed
proc reorder { items window } {
  set count [llength $items]
  if { $count < 4 } {
    return $items
  }
  set points [lmap item $items {
    set inst [element_inst $item]
    list {*}[centre $inst] [[$inst findITerm CLK] getNet]
  }]
  for { set pass 0 } { $pass < 6 } { incr pass } {
    set improved 0
    for { set i 1 } { $i < $count - 2 } { incr i } {
      set last [expr { min($i + $window, $count - 2) }]
      for { set j [expr { $i + 1 }] } { $j <= $last } { incr j } {
        set before [expr { [link_cost [lindex $points [expr { $i - 1 }]] [lindex $points $i]]
                           + [link_cost [lindex $points $j] [lindex $points [expr { $j + 1 }]]] }]
        set after [expr { [link_cost [lindex $points [expr { $i - 1 }]] [lindex $points $j]]
                          + [link_cost [lindex $points $i] [lindex $points [expr { $j + 1 }]]] }]
        if { $after < $before } {
          set items [lreplace $items $i $j {*}[lreverse [lrange $items $i $j]]]
          set points [lreplace $points $i $j {*}[lreverse [lrange $points $i $j]]]
          incr improved
        }
      }
    }
    if { $improved == 0 } {
      break
    }
  }
  return $items
}

proc leaf_changes { elements } {
  set changes 0
  set previous ""
  foreach element $elements {
    set leaf [[[element_inst $element] findITerm CLK] getNet]
    if { $previous ne "" && $leaf ne $previous } {
      incr changes
    }
    set previous $leaf
  }
  return $changes
}

# runs of flops on one clock between lockups are reordered, and the elements
# at both ends of a run keep their places
set changes_before 0
set changes_after 0
set report {}
foreach chain [lsort -integer [dict keys $headers]] {
  set elements [dict get $chains $chain]
  incr changes_before [leaf_changes $elements]
  set order {}
  set run {}
  foreach element $elements {
    set lockup [string match scan_lockup_* [lindex $element 0]]
    if { [llength $run] > 0 && ($lockup || [lindex $element 2] ne [lindex [lindex $run end] 2]) } {
      lappend order {*}[reorder $run 24]
      set run {}
    }
    if { $lockup } {
      lappend order $element
    } else {
      lappend run $element
    }
  }
  lappend order {*}[reorder $run 24]
  incr changes_after [leaf_changes $order]

  # each scan input takes the shift output of the element now before it
  set shift_net [[[element_inst [lindex $order 0]] findITerm \
    [expr { [string match scan_lockup_* [lindex $order 0 0]] ? "D" : "SI" }]] getNet]
  foreach element $order {
    set inst [element_inst $element]
    set lockup [string match scan_lockup_* [lindex $element 0]]
    set input [$inst findITerm [expr { $lockup ? "D" : "SI" }]]
    if { [$input getNet] ne $shift_net } {
      $input disconnect
      $input connect $shift_net
    }
    set shift_net [[$inst findITerm [expr { $lockup ? "Q" : "QN" }]] getNet]
  }
  lappend report [dict get $headers $chain]
  set position 0
  foreach element $order {
    lappend report [list $chain $position {*}$element]
    incr position
  }
}

file mkdir [file dirname $::env(SCAN_ORDER_FILE)]
set stream [open $::env(SCAN_ORDER_FILE) w]
foreach line $report {
  puts $stream [join $line " "]
}
close $stream
puts "scan reorder: leaf net changes along the chains $changes_before before, $changes_after after"
