# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name tck -period 20000 [get_ports tap_tck]

set_clock_uncertainty -setup 30 [get_clocks {clk tck}]
set_clock_uncertainty -hold 8 [get_clocks {clk tck}]

# mode
# test mode on: the clock mux passes clk itself, so every scan flop shifts on one clock, and the resets
# come straight from their ports
set_case_analysis 1 [get_pins {u_tap_controller.u_test_mode_buf/Y}]

# variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the SRAM views are typical only, so they take twice the derate of the cells
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x28}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x28}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# resets
# rst_n and reg_rst_n are asynchronous to the shift clock, so each is bounded to one functional clk period
# and has no hold check. In test mode they reach every register's reset through the reset muxes, and the
# port qualifiers and the ready and valid outputs through the clear arcs of the release stages, which the
# timer follows only with sta_preset_clear_arcs_enabled set.
set_max_delay 900 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
# tap_trst_n clears the TAP asynchronously, so it is bounded like the other TAP inputs and has no hold check
set_max_delay 8000 -ignore_clock_latency -from [get_ports tap_trst_n]
set_false_path -hold -from [get_ports tap_trst_n]

# tck and core crossings
# The BIST request, its repeat toggle and SCAN_CFG bits 1 and 2 enter clk through two-flop synchronizers
# (bit 2 in the register block, which runs on clk in test mode), so the path to each first stage is
# bounded to one functional clk period and has no hold check. The common bound also keeps a withdrawn
# request at most a cycle behind the inhibit and the toggle, which pass one flop more.
set tap_synchronizers [get_pins {u_tap_controller.u_request_synchronizer.first_stage*/D
  u_tap_controller.u_again_synchronizer.first_stage*/D u_tap_controller.u_inhibit_synchronizer.first_stage*/D
  u_reg_block.u_inhibit_synchronizer.first_stage*/D}]
set_max_delay 900 -ignore_clock_latency -from [get_clocks tck] -to $tap_synchronizers
set_false_path -hold -from [get_clocks tck] -to $tap_synchronizers
# BIST done returns to tck through a two-flop synchronizer, bounded to one functional clk period without
# a hold check
set done_sync [get_pins {u_tap_controller.u_done_synchronizer.first_stage*/D}]
set_max_delay 900 -ignore_clock_latency -from [get_clocks clk] -to $done_sync
set_false_path -hold -from [get_clocks clk] -to $done_sync
# BIST_STATUS takes the pass flag and fail map only while the synchronized done is high, and they are
# stable from the edge that raised done, so they get the same bound without a hold check
set bist_result [get_cells {u_mbist.bist_pass* u_mbist.bist_fail_map*}]
set_max_delay 900 -ignore_clock_latency -from $bist_result -to [get_clocks tck]
set_false_path -hold -from $bist_result -to [get_clocks tck]

# port budgets, counted from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set tap [at_mean_arrival tck]

# scan
# scan_en is timed here rather than held, so that its tree to every scan flop and clock gate test enable
# is checked. It switches between the last shift edge and the capture pulses.
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core -max 4000 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# functional ports, driven and strobed with the scan timing
set functional_inputs [get_ports -filter "direction == input" {pix_valid pix_data[*] enc_ready s_axi_*}]
set functional_outputs [get_ports -filter "direction == output" {pix_ready enc_valid enc_data[*] enc_last s_axi_* reg_phase reg_irq}]
set_input_delay {*}$core -max 4000 $functional_inputs
set_input_delay {*}$core -min 0 $functional_inputs
set_output_delay {*}$core -max 4000 $functional_outputs
set_output_delay {*}$core -min 0 $functional_outputs

# TAP
set_input_delay {*}$tap -max 8000 [get_ports {tap_tms tap_tdi}]
set_input_delay {*}$tap -min 0 [get_ports {tap_tms tap_tdi}]
set_output_delay {*}$tap -max 8000 [get_ports tap_tdo]
set_output_delay {*}$tap -min 0 [get_ports tap_tdo]
