set dir $::env(ECO_DIR)
set summary [open $dir/eco.txt w]
proc say { text } {
  puts $::summary $text
  puts $text
}

set_thread_count $::env(ECO_THREADS)
read_db $::env(ECO_IN)
set block [ord::get_db_block]

proc cell { name } {
  set inst [$::block findInst $name]
  if { $inst eq "NULL" } {
    error "no cell $name in the database"
  }
  return $inst
}
proc pin { inst_name pin_name } {
  set iterm [[cell $inst_name] findITerm $pin_name]
  if { $iterm eq "NULL" } {
    error "no pin $pin_name on $inst_name"
  }
  return $iterm
}
proc net { name } {
  set net [$::block findNet $name]
  if { $net eq "NULL" } {
    error "no net $name in the database"
  }
  return $net
}
# the net on a pin of release 1.3, checked against the name that the plan gives it
proc net_of { inst_name pin_name expected } {
  set net [[pin $inst_name $pin_name] getNet]
  if { $net eq "NULL" || [$net getName] ne $expected } {
    error "$inst_name/$pin_name is not on $expected"
  }
  return $net
}

# every cell and its place as they stand, to prove that none moves
set known [dict create]
foreach inst [$block getInsts] {
  dict set known [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set touched [dict create]
proc touch { net } {
  dict set ::touched [$net getName] $net
}
proc new_net { name } {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  touch $net
  return $net
}

# a spare cell of the island takes a function: its inputs leave the tie nets and
# each of its pins joins the given net
set island i29
set tie_nets [list [net spare_${island}_tie_low] [net spare_${island}_tie_high]]
foreach tie $tie_nets {
  $tie setDoNotTouch 0
}
set used {}
proc take { spare pins } {
  set inst [cell spare_${::island}_$spare]
  if { [lsearch -exact $::used $inst] >= 0 } {
    error "spare $spare is taken twice"
  }
  $inst setDoNotTouch 0
  dict for {pin_name net} $pins {
    set iterm [$inst findITerm $pin_name]
    if { $iterm eq "NULL" } {
      error "no pin $pin_name on [$inst getName]"
    }
    set old [$iterm getNet]
    if { $old ne "NULL" } {
      if { [lsearch -exact $::tie_nets $old] < 0 } {
        error "[$inst getName]/$pin_name is on [$old getName], not on a tie net of its island"
      }
      touch $old
      $iterm disconnect
    }
    $iterm connect $net
    touch $net
  }
  lappend ::used $inst
}
# a pin of release 1.3 leaves its net for another
proc move_pin { inst_name pin_name net } {
  set iterm [pin $inst_name $pin_name]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

# nets of release 1.3 that the change reads: the register reset and its
# complement, the write decode of IRQ_STATUS with wstrb[0], the load of
# IRQ_ENABLE, wdata[3] (inverted), the dropped-pair sample, the read decodes of
# IRQ_STATUS and IRQ_ENABLE (low when selected), the OR of bits 2:0 into
# reg_irq (low when one is pending), bit 3 of the read value, the scan input of
# the chain, a scan enable and the clk_reg leaf. Each has wires on M1 to M4
# only, so that routing it again leaves M5 and above as they are.
set reset [net_of u_clock_reset.u_reg_reset_mux.u_cell Y _3558_]
set reset_low [net_of u_reg_block._2223_ A u_reg_block._0641_]
set status_write [net_of u_reg_block._1993_ B3 u_reg_block._0352_]
set enable_load [net_of u_reg_block._1781_ A1 u_reg_block._0679_]
set data_3_low [net_of {u_reg_block.w_data\[3\]$_DFFE_PP_} QN u_reg_block._0007_]
set dropped_low_0 [net_of {u_reg_block.event_dropped_pairs_q\[0\]$_DFF_P_} QN u_reg_block._0108_]
set dropped_low_1 [net_of {u_reg_block.event_dropped_pairs_q\[1\]$_DFF_P_} QN u_reg_block._0109_]
set status_read_low [net_of u_reg_block._2159_ A2 u_reg_block._1048_]
set enable_read_low [net_of u_reg_block._2159_ B2 u_reg_block._1054_]
set none_pending [net_of u_reg_block._2194_ A u_reg_block._0890_]
set read_3 [net_of u_reg_block._2317_ A3 u_reg_block._1167_]
set scan_in [net_of {u_reg_block.irq_status\[0\]$_DFF_P_} QN u_reg_block._0001_]
set scan_enable [net_of {u_transform.coef_data\[100\]$_DFF_P_} SE net2623]
set leaf [net_of {u_reg_block.irq_status\[2\]$_DFF_P_} CLK clknet_leaf_12__0002_]
set leaf_untouchable [$leaf isDoNotTouch]
$leaf setDoNotTouch 0

# the two registers: pairs_dropped (status) and its enable, one after the
# other in the chain behind irq_status[0]
set status_low [new_net u_reg_block.pairs_dropped_n]
set enable_low [new_net u_reg_block.pairs_dropped_enable_n]
set status_next [new_net u_reg_block.pairs_dropped_next]
set enable_next [new_net u_reg_block.pairs_dropped_enable_next]
take sdfhx1_0 [dict create CLK $leaf D $status_next SE $scan_enable SI $scan_in QN $status_low]
take sdfhx1_1 [dict create CLK $leaf D $enable_next SE $scan_enable SI $status_low QN $enable_low]
move_pin {u_reg_block.cfg_init_fullness\[1\]$_DFFE_PP_} SI $enable_low

# status: next = !reset & (set | status & !(write & wdata[3])), with
# set = q[0] | q[1] taken from the inverted outputs of the sample
set data_3 [new_net u_reg_block.pairs_dropped_data]
set dropped_none [new_net u_reg_block.pairs_dropped_none]
set status_hold_low [new_net u_reg_block.pairs_dropped_hold_n]
take invx1_0 [dict create A $data_3_low Y $data_3]
take and2x2_0 [dict create A $dropped_low_0 B $dropped_low_1 Y $dropped_none]
take ao22x1_0 [dict create A1 $data_3 A2 $status_write B1 $status_low B2 $status_low Y $status_hold_low]
take aoi21x1_0 [dict create A1 $dropped_none A2 $status_hold_low B $reset Y $status_next]

# enable: next = load ? (!reset & wdata[3]) : enable, where load is a write
# of IRQ_ENABLE with wstrb[0] or the reset
set load_set [new_net u_reg_block.pairs_dropped_enable_load]
set load_value_low [new_net u_reg_block.pairs_dropped_enable_value_n]
take and2x2_1 [dict create A $enable_load B $reset_low Y $load_set]
take nand2x1_0 [dict create A $load_set B $data_3 Y $load_value_low]
take oai21x1_0 [dict create A1 $enable_low A2 $enable_load B $load_value_low Y $enable_next]

# reg_irq: bits 2:0 pending or bit 3 pending and enabled
set pair_quiet [new_net u_reg_block.pairs_dropped_quiet]
set none_pending_4 [new_net u_reg_block.pairs_dropped_none_pending]
take or2x2_0 [dict create A $status_low B $enable_low Y $pair_quiet]
take and2x2_2 [dict create A $none_pending B $pair_quiet Y $none_pending_4]
move_pin u_reg_block._2194_ A $none_pending_4

# read value bit 3: the status in IRQ_STATUS and the enable in IRQ_ENABLE. The
# two decodes exclude each other and bit 3 of the read value is 0 at both
# addresses, so each OR of them is taken by an exclusive OR or an OR.
set status_read [new_net u_reg_block.pairs_dropped_read]
set enable_read [new_net u_reg_block.pairs_dropped_enable_read]
set either_read [new_net u_reg_block.pairs_dropped_either_read]
set read_3_new [new_net u_reg_block.pairs_dropped_read_3]
take nor2x1_0 [dict create A $status_low B $status_read_low Y $status_read]
take nor2x1_1 [dict create A $enable_low B $enable_read_low Y $enable_read]
take xor2x1_0 [dict create A $status_read B $enable_read Y $either_read]
take or2x2_1 [dict create A $read_3 B $either_read Y $read_3_new]
move_pin u_reg_block._2317_ A3 $read_3_new

# the ties keep their loads on the spares that remain, and these stay
# untouchable, as does the clock leaf if it was
$leaf setDoNotTouch $leaf_untouchable
foreach tie $tie_nets {
  if { [llength [$tie getITerms]] < 2 } {
    error "tie net [$tie getName] is left without a load"
  }
  $tie setDoNotTouch 1
}
foreach inst $used {
  set location [$inst getLocation]
  say [format "used %-26s %-20s at %7.3f %7.3f um" [$inst getName] [[$inst getMaster] getName] \
         [expr { [lindex $location 0] / 1000.0 }] [expr { [lindex $location 1] / 1000.0 }]]
}

# route the touched nets again on the layers that the plan changes; the
# detailed router takes the layers of the whole design, since a lower top
# layer would route every net with wire above it again
source $::env(NET_LAYERS_HOOK)
keep_net_layers [dict keys $touched] $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTING_LAYER_ADJUSTMENT)
global_route -start_incremental
dict for {name item} $touched {
  set wire [$item getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(DETAIL_TOP_LAYER) \
  -output_drc $dir/route_drc.rpt -verbose 1

# the used spares are logic now, and keep their form for a later metal change
foreach inst $used {
  $inst setDoNotTouch 1
}

# no cell of release 1.3 is added, removed, moved, turned or resized
set changed 0
dict for {name item} $known {
  set inst [$block findInst $name]
  if { $inst eq "NULL" || [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] ne $item } {
    incr changed
  }
}
set count [llength [$block getInsts]]
say [format "cells taken %d from island %s, cells changed %d, cells %d against %d; nets routed again %d" \
       [llength $used] $island $changed $count [dict size $known] [dict size $touched]]
foreach name [lsort [dict keys $touched]] {
  puts $summary "net $name"
}

# a missing rule check report fails like a violation
set report $dir/check_drc.rpt
file delete -force $report
drt::check_drc -output_file $report
set markers -1
if { [file exists $report] } {
  set markers 0
  set stream [open $report r]
  foreach line [split [read $stream] "\n"] {
    if { [string trim $line] ne "" } {
      incr markers
    }
  }
  close $stream
}
if { $markers < 0 } {
  say "no rule check report $report: ECO FAIL"
} elseif { $markers > 0 } {
  say "$markers lines in the rule check report $report: ECO FAIL"
} else {
  say "the rule check report is empty: no violation"
}
set failed [expr { $markers != 0 || $changed != 0 || $count != [dict size $known] }]
if { $changed != 0 || $count != [dict size $known] } {
  say "a cell of release 1.3 was added, removed, moved or resized: ECO FAIL"
}
close $summary
write_db $::env(ECO_OUT)
exit $failed
