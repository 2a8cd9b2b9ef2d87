set block [ord::get_db_block]
set db [ord::get_db]

# flops left out, first match gives the reason
set exclusions {
  {u_clock_reset.*reset_sync*}     {reset synchronizer}
  {*synchronizer*}                 {synchronizer}
  {u_tap_controller.*}             {TAP controller}
  {u_clock_reset.divider_q*}       {clock divider}
  {u_clock_reset.*clear*}          {divider clearing chain}
}

set scan_enable [$block findNet $::env(SCAN_ENABLE_PORT)]
if { $scan_enable eq "NULL" } {
  utl::error FLW 910 "scan enable net $::env(SCAN_ENABLE_PORT) not found"
}

# the timer deletes an exception, with a warning, once every flop that it names
# is destroyed, so the BIST result exceptions are taken back here and applied
# again by name after the swap
set bist_result [get_cells -quiet {u_mbist.bist_pass* u_mbist.bist_fail_map*}]
if { [llength $bist_result] == 0 } {
  utl::error FLW 911 "no BIST result register found ahead of the scan swap"
}
unset_path_exceptions -from $bist_result -to [get_clocks tck]
unset_path_exceptions -hold -from $bist_result -to [get_clocks tck]

set swapped 0
array set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^(DFF|DHL|DLL)} $master_name] } {
    continue
  }
  set name [$inst getName]
  set reason ""
  foreach { pattern why } $exclusions {
    if { [string match $pattern $name] } {
      set reason $why
      break
    }
  }
  set scan_master NULL
  if { [regexp {^DFFHQNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> drive suffix] } {
    set scan_master [$db findMaster "SDFHx${drive}_$suffix"]
  }
  if { $reason eq "" && $scan_master eq "NULL" } {
    set reason "$master_name has no scan twin"
  }
  if { $reason ne "" } {
    incr kept($reason)
    continue
  }

  # the scan flop has two more pins, so it replaces the flop under the same name
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach { pin net } $nets {
    if { $net ne "NULL" } {
      odb::dbITerm_connect [$scan_flop findITerm $pin] $net
    }
  }
  odb::dbITerm_connect [$scan_flop findITerm SE] $scan_enable

  # until the chains are stitched each flop shifts its own output (its input where QN is unread)
  set shift_net [dict get $nets QN]
  if { $shift_net eq "NULL" } {
    set shift_net [dict get $nets D]
  }
  odb::dbITerm_connect [$scan_flop findITerm SI] $shift_net
  incr swapped
}

puts "scan swap: $swapped flops swapped"
foreach reason [lsort [array names kept]] {
  puts "scan swap: $kept($reason) not swapped ($reason)"
}

source $::env(FLOW_DIR)/sdc_exceptions.tcl
