# clocks
create_clock -name clk -period 900 [get_ports clk]
create_clock -name tck -period 20000 [get_ports tap_tck]

# clk_reg is created on the clock mux output because the tree builder fails on a generated clock at the
# divider flop's own output. With test mode at 0 only the divided input of the mux is live.
create_generated_clock -name clk_reg -source [get_ports clk] -edges {1 2 5} [get_pins {u_clock_reset.u_clock_mux.u_cell/Y}]

set_clock_uncertainty -setup 30 [get_clocks {clk clk_reg tck}]
set_clock_uncertainty -hold 8 [get_clocks {clk clk_reg tck}]

# mode
# test mode off: the clock mux passes the divided clock and the resets come from their synchronizers
set_case_analysis 0 [get_pins {u_tap_controller.u_test_mode_buf/Y}]
# scan is idle in functional use, so every clock gate follows its own enable
set_case_analysis 0 [get_ports scan_en]
# no memory test runs, so the macros take their functional address, data and enables
set_case_analysis 0 [get_pins {u_mbist.u_bist_active_buf/Y}]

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
# rst_n and reg_rst_n are asynchronous, so each is bounded to one clk period and has no hold check. They
# clear the release stages of the reset synchronizers, and through the clear arcs of those stages also
# reach the port qualifiers, the ready and valid outputs and the handshakes of the units. The timer
# follows clear arcs only with sta_preset_clear_arcs_enabled set.
set_max_delay 900 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
# tap_trst_n clears the TAP asynchronously, so it is bounded like the other TAP inputs and has no hold check
set_max_delay 8000 -ignore_clock_latency -from [get_ports tap_trst_n]
set_false_path -hold -from [get_ports tap_trst_n]

# tck and core crossings
# The BIST request, its repeat toggle and SCAN_CFG bit 1 enter clk through two-flop synchronizers, so the
# path to each first stage is bounded to one clk period and has no hold check. The common bound also
# keeps a withdrawn request at most a cycle behind the inhibit and the toggle, which pass one flop more.
set tap_synchronizers [get_pins {u_tap_controller.u_request_synchronizer.first_stage*/D
  u_tap_controller.u_again_synchronizer.first_stage*/D u_tap_controller.u_inhibit_synchronizer.first_stage*/D}]
set_max_delay 900 -ignore_clock_latency -from [get_clocks tck] -to $tap_synchronizers
set_false_path -hold -from [get_clocks tck] -to $tap_synchronizers
# SCAN_CFG bit 2 enters clk_reg through a two-flop synchronizer in the register block, so the path to its
# first stage is bounded to one clk_reg period and has no hold check
set axi_inhibit_sync [get_pins {u_reg_block.u_inhibit_synchronizer.first_stage*/D}]
set_max_delay 1800 -ignore_clock_latency -from [get_clocks tck] -to $axi_inhibit_sync
set_false_path -hold -from [get_clocks tck] -to $axi_inhibit_sync
# BIST done returns to tck through a two-flop synchronizer, bounded to one clk period without a hold check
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
set register [at_mean_arrival clk_reg]
set tap [at_mean_arrival tck]

# pixel input
set pixel_inputs [get_ports {pix_valid pix_data[*]}]
set_input_delay {*}$core -max 450 $pixel_inputs
set_input_delay {*}$core -min 0 $pixel_inputs
set_output_delay {*}$core -max 450 [get_ports pix_ready]
set_output_delay {*}$core -min 0 [get_ports pix_ready]

# link output
set_input_delay {*}$core -max 400 [get_ports enc_ready]
set_input_delay {*}$core -min 0 [get_ports enc_ready]
set link_outputs [get_ports {enc_valid enc_data[*] enc_last}]
set_output_delay {*}$core -max 400 $link_outputs
set_output_delay {*}$core -min 0 $link_outputs

# register phase
set_output_delay {*}$core -max 400 [get_ports reg_phase]
set_output_delay {*}$core -min 0 [get_ports reg_phase]

# AXI4-Lite and interrupt
set axi_inputs [get_ports -filter "direction == input" {s_axi_*}]
set axi_outputs [get_ports -filter "direction == output" {s_axi_*}]
set_input_delay {*}$register -max 1000 $axi_inputs
set_input_delay {*}$register -min 0 $axi_inputs
set_output_delay {*}$register -max 1000 $axi_outputs
set_output_delay {*}$register -min 0 $axi_outputs
set_output_delay {*}$register -max 400 [get_ports reg_irq]
set_output_delay {*}$register -min 0 [get_ports reg_irq]

# scan
set_input_delay {*}$core -max 450 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 450 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# TAP
set_input_delay {*}$tap -max 8000 [get_ports {tap_tms tap_tdi}]
set_input_delay {*}$tap -min 0 [get_ports {tap_tms tap_tdi}]
set_output_delay {*}$tap -max 8000 [get_ports tap_tdo]
set_output_delay {*}$tap -min 0 [get_ports tap_tdo]
