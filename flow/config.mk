# layout settings of the slice encoder, read by the flow's make
# the top Makefile sets FLOW_DIR, STAGE_DIR, SYNTH_NETLIST and FLOW_SDC

export DESIGN_NAME = slice_encoder
export DESIGN_NICKNAME = slice_encoder
export PLATFORM = asap7

export SYNTH_NETLIST_FILES = $(SYNTH_NETLIST)
export SDC_FILE = $(FLOW_SDC)

# libraries: LVT first, so flops and clock buffers are LVT; the RTL places a
# few RVT cells by hand (clock gates, clock mux, test buffers), and the barred
# cells keep repair from choosing any other RVT cell
export ASAP7_USE_VT = LVT SLVT RVT
export CORNER = WC
export CORNERS = slow fast

MACRO_NAMES = fakeram_256x64 fakeram7_64x28
MACRO_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

# floorplan: the outline was frozen with the netlist at 53% utilization and
# 1.2:1, on whole rows and sites with a margin of 8 rows and 40 sites; the
# bump array and the pins follow from it, so it must not move with synthesis
export DIE_AREA = 0 0 180.468 151.200
export CORE_AREA = 2.160 2.160 178.308 149.040
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl
export OUTLINE_JSON = $(STAGE_DIR)/floorplan/outline.json

# macros
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export LINE_STORE_MACRO = fakeram_256x64
export LINE_STORE_PATTERN = u_line_store.*
export RATE_BUFFER_MACRO = fakeram_256x64
export RATE_BUFFER_PATTERN = u_rate_buffer.*
export RATE_TABLE_MACRO = fakeram7_64x28
export RATE_TABLE_PATTERN = u_rate_control.*
export LINE_STORE_CHANNEL_UM = 8
export LINE_STORE_PAIR_GAP_UM = 0.5
export MACRO_HALO_UM = 1
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1

# taps, then the scan swap
export POST_TAPCELL_TCL = $(FLOW_DIR)/scan_swap.tcl
export SCAN_ENABLE_PORT = scan_en

# power grid and bumps; the buffers that the constraints name are held
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export CASE_ANALYSIS_CELLS = u_tap_controller.u_test_mode_buf u_mbist.u_bist_active_buf
export POST_PDN_TCL = $(FLOW_DIR)/post_pdn.tcl

# spare cell islands, placed firm after the power grid and before global
# placement (specification, section Release 1.3); the dense area is where
# release 1.2 placed most of the transform, sizer and packer cells
export SPARE_PREFIX = spare_
export SPARE_PITCH_UM = 25
export SPARE_REACH_UM = 25
export SPARE_ISLAND_WIDTH_UM = 4
export SPARE_DENSE_AREA = 92 18 152 124
export SPARE_MIX = AND2x2_ASAP7_75t_L 3 OR2x2_ASAP7_75t_L 2 NAND2x1_ASAP7_75t_L 2 NOR2x1_ASAP7_75t_L 2 \
  INVx1_ASAP7_75t_L 2 BUFx2_ASAP7_75t_L 2 AO22x1_ASAP7_75t_L 1 AOI21x1_ASAP7_75t_L 1 OAI21x1_ASAP7_75t_L 1 \
  XOR2x1_ASAP7_75t_L 1 XNOR2x1_ASAP7_75t_L 1 SDFHx1_ASAP7_75t_L 2
# release 1.1's change (15 AND2 ahead of register inputs and a decode of 15
# two-input gates and an inverter), with two registers, must be within reach
# of every point; an AND of two flops is a NOR of their QN outputs
export SPARE_CHANGE_REACH_UM = 50
export SPARE_CHANGE = AND2x2_ASAP7_75t_L+NOR2x1_ASAP7_75t_L 15 \
  AND2x2_ASAP7_75t_L+NOR2x1_ASAP7_75t_L+OR2x2_ASAP7_75t_L+NAND2x1_ASAP7_75t_L 30 \
  INVx1_ASAP7_75t_L 1 SDFHx1_ASAP7_75t_L 2
export SPARE_TIE_LOW = TIELOx1_ASAP7_75t_L
export SPARE_TIE_HIGH = TIEHIx1_ASAP7_75t_L
export SPARE_LIST = $(STAGE_DIR)/floorplan/spares.txt
export FLOORPLAN_RESULT_DEF = $(STAGE_DIR)/floorplan/floorplan.def
export BUMP_PITCH_UM = 48
export BUMP_PAD_UM = 16
export BUMP_LAYER = M9
export BUMPS_CSV = $(STAGE_DIR)/floorplan/bumps.csv
export BUMPS_TOML = $(STAGE_DIR)/floorplan/power_sources.toml

# pins
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export PIN_ORDER_FILE = $(FLOW_DIR)/pin_order.txt
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M5

# placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.62
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/post_place.tcl
export PLACED_DEF = $(STAGE_DIR)/place/placed.def
export PLACE_TIMING_REPORT = $(STAGE_DIR)/place/timing_ss.txt

# scan chains, stitched by location after global placement
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAIN_COUNT = 12
export SCAN_CHAIN_SPREAD = 8
export SCAN_LOCKUP_CELL = DLLx1_ASAP7_75t_L
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_L
export SCAN_CHAINS_FILE = $(STAGE_DIR)/place/scan_chains.txt
# once the tree is built, the chains are reordered so that neighbours share a
# leaf net: a link between two leaves costs as much as this much wire, because
# a capture flop on a later leaf needs hold buffers on its scan input
export SCAN_LEAF_PENALTY_UM = 10
export SCAN_ORDER_FILE = $(STAGE_DIR)/cts/scan_chains.txt
export CLOCK_MUX_INSTANCE = u_clock_reset.u_clock_mux.u_cell

# clock tree
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export CLOCK_DIVIDER_INSTANCE = u_clock_reset.divider_q$$_DFF_P_
# the clock gate that passes clk on every other cycle as the divided clock
export CLOCK_REG_GATE = u_clock_reset.u_reg_clock_gate.u_icg
export MACRO_CLOCK_GATES = *.u_clock_gate.u_icg
export CLOCK_GATE_MASTERS = ICG*
export CLOCK_GATE_CELL = ICGx2_ASAP7_75t_L
export CLOCK_DELAY_CELL = BUFx2_ASAP7_75t_L
export CLOCK_DELAY_MAX_STAGES = 16
export CLOCK_TEST_MODE_LAG = 20
# delay buffers that the trim of an RTL clock gate may put ahead of it, and
# the least gain (ps) for which it moves a gate to another tree net
export CLOCK_GATE_DELAY_MAX_STAGES = 2
export CLOCK_GATE_MOVE_GAIN = 3
# Each line store block stage feeds the next with no logic between, down to
# the block former, and most of those hold checks sat 0 to 8 ps under the
# margin with the branches at the same mean. The stages are therefore aimed
# later in steps along the pipeline; the SRAM outputs that load the first
# stages launch about 40 ps early and have slack to spare. The trim lands
# these branches 6 to 8 ps short of the aim at FF, so the first stages are
# aimed at 18 ps to sit about 10 ps late there. At 0.9 ns the tree builder
# leaves the data path branch 17 ps early at SS, and a delay buffer (30 ps)
# put it 13 ps late, so that the block stages aimed later still behind it
# reached 356 ps against the limit of 350; the branch is aimed 10 ps early,
# where the trim keeps it without the buffer.
export CLOCK_GATE_AIMS = u_line_store.u_stage_first_gate.u_icg 18 u_line_store.u_stage_above_gate.u_icg 18 \
  u_line_store.u_block_output_gate.u_icg 6 u_datapath_gate.u_icg -10
export MACRO_CLOCK_BUFFER = BUFx8_ASAP7_75t_L
# macro clocks aim this many ps ahead of the mean register, counting 0.6 ps
# a micron for the wire to the chosen tree net
export MACRO_CLOCK_LEAD = 40
export MACRO_CLOCK_WIRE_DELAY = 0.6
export CLOCK_BUFFERS = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L \
  BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
export CTS_ARGS = -buf_list {$(CLOCK_BUFFERS)} -root_buf BUFx24_ASAP7_75t_L -max_skew 40 -sink_clustering_enable -repair_clock_nets
export SKIP_CTS_REPAIR_TIMING = 1
export MODE_SDC = $(FLOW_SDC)
export CAPTURE_SDC = $(TEST_SDC)
export BIST_ACTIVE_PIN = u_mbist.u_bist_active_buf/Y
# capture repair aims past sign-off's extraction, which left one path 1.7 ps short at 60
export CAPTURE_SETUP_MARGIN = 80
# setup is repaired past the 25 ps bar of sign-off on estimated wires: with
# 10 ps the row-two adders of the transform sat at 21 to 22 ps at global route
# at 0.9 ns, short of the bar until the ECO stage
export SETUP_SLACK_MARGIN = 30
# hold is padded to 8 ps on estimated wires: sign-off's extraction has read up
# to 2 ps less, and the other 6 ps cover what hold inside a block loses in flat
# timing at the top (4 to 6 ps)
export HOLD_SLACK_MARGIN = 8
export CTS_DIR = $(STAGE_DIR)/cts

# routing; the global-route stage repairs in its own hook, so that the hold
# repair there takes the tool's option for ends under the margin alone
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_route.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export ROUTING_LAYER_ADJUSTMENT = 0.25
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 3
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
export ROUTE_DIR = $(STAGE_DIR)/route
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/post_final.tcl

export SKIP_REPORT_METRICS = 1
