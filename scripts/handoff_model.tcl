foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
set flat [info exists ::env(SPEF)]
if { $flat } {
  read_spef $::env(SPEF)
}

# clocks
create_clock -name clk -period 900 [get_ports clk]
create_clock -name tck -period 20000 [get_ports tap_tck]

# The model has only the clk pin, and the arcs of its register ports carry the divider and the register
# tree. Around the model clk_reg is a second clock on the clk port, and the crossings between the two,
# which the model cannot tell apart, are left out.
if { $flat } {
  create_generated_clock -name clk_reg -source [get_ports clk] -edges {1 2 5} [get_pins {u_clock_reset.u_clock_mux.u_cell/Y}]
} else {
  create_clock -name clk_reg -period 1800 -waveform {0 450} -add [get_ports clk]
  set_false_path -from [get_clocks clk] -to [get_clocks clk_reg]
  set_false_path -from [get_clocks clk_reg] -to [get_clocks clk]
}
set_propagated_clock [all_clocks]

# functional mode
set_case_analysis 0 [get_ports scan_en]
if { $flat } {
  set_case_analysis 0 [get_pins {u_tap_controller.u_test_mode_buf/Y}]
  set_case_analysis 0 [get_pins {u_mbist.u_bist_active_buf/Y}]
}
set_load 10 [all_outputs]

# port budgets from the ideal clock edge at the port
# The register ports count from the clk edge at the clk port, as the model does, so clk_reg's source
# latency through the divider is declared included in their delays.
set core_inputs [get_ports {pix_valid pix_data[*] enc_ready}]
set core_outputs [get_ports {pix_ready enc_valid enc_data[*] enc_last reg_phase}]
set register_inputs [get_ports -filter "direction == input" {s_axi_*}]
set register_outputs [get_ports -filter "direction == output" {s_axi_* reg_irq}]
set_input_delay -clock clk -max 450 $core_inputs
set_input_delay -clock clk -min 0 $core_inputs
set_output_delay -clock clk -max 400 $core_outputs
set_output_delay -clock clk -min 0 $core_outputs
set_input_delay -clock clk_reg -source_latency_included -max 1000 $register_inputs
set_input_delay -clock clk_reg -source_latency_included -min 0 $register_inputs
set_output_delay -clock clk_reg -source_latency_included -max 1000 $register_outputs
set_output_delay -clock clk_reg -source_latency_included -min 0 $register_outputs

proc worst_slack_of { port side } {
  if { [get_property $port direction] eq "input" } {
    set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1]
  } else {
    set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1]
  }
  if { ![llength $ends] } {
    return none
  }
  set slacks [lmap end $ends { get_property $end slack }]
  return [format %.2f [tcl::mathfunc::min {*}$slacks]]
}

set file [open $::env(SLACKS) w]
foreach port [concat $core_inputs $core_outputs $register_inputs $register_outputs] {
  puts $file "[get_full_name $port] [get_property $port direction] [worst_slack_of $port max] [worst_slack_of $port min]"
}
close $file
exit 0
