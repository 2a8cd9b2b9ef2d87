# the 0.9 ns speed grade of the slice encoder (specification, section Release 1.5)
include = ["signoff/slice_encoder_0p9.limits.toml", "signoff/power_sources.toml"]
design = "design.json"

[files]
synth = "build/slice_encoder/synth/slice_encoder.v"
def = "build/slice_encoder/route/final.def"
gds = "build/slice_encoder/route/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# macros
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

# port budgets that the limits leave to the implementation

# reg_phase is a clk output that integration aligns its own half-rate logic to, so it gets the link
# outputs' 400 ps
[[timing.port]]
name = ["reg_phase"]
modes = ["func", "capture", "bist"]
output_ns = [0.0, 0.40]

# reg_irq is a register-domain flop on clk_reg, given the link outputs' 400 ps
[[timing.port]]
name = ["reg_irq"]
modes = ["func", "bist"]
output_ns = [0.0, 0.40]

# in capture the register domain runs on clk at 0.9 ns and the tester holds the AXI4-Lite ports and
# reads reg_irq only between captures, so they get half the clk period
[[timing.port]]
name = ["s_axi_*", "reg_irq"]
modes = ["capture"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# in shift the tester drives and strobes every pin with the scan timing, so the functional ports take the
# scan ports' 4.0 ns on the 10 ns shift clock
[[timing.port]]
name = ["pix_*", "enc_*", "s_axi_*", "reg_phase", "reg_irq"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# outside shift the tester holds scan_in and reads scan_out only after the next slow shift edge, so both
# get half the clk period
[[timing.port]]
name = ["scan_*"]
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# crossings and asynchronous inputs

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift", "capture"]
reason = "in test mode each synchronized reset is replaced by its raw port, which the tester drives"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func", "bist"]
reason = "each reset port clears only the two release stages of its reset synchronizer at once (the divider's takes both ports), and they release on two edges of the clock of the domain that it resets. The reset reaches the logic through two plain flops after them, and the core reset four clk cycles later still. The last release stage also drives the port qualifiers, which take the ready and valid outputs low from the fall of the port"

[[crossing]]
scheme = "other"
from = ["tap_trst_n"]
reason = "TRST clears the TAP at once, as IEEE 1149.1 defines it. The TAP stays in Test-Logic-Reset on every tck edge while TMS is high, and the test procedure holds TMS high when TRST is released"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap_controller.run_request"]
reason = "the BIST run request is a level that enters clk through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap_controller.run_again"]
stages = 3
reason = "run_again toggles at each later BIST request and enters clk through a two-flop synchronizer and the flop bist_again"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap_controller.scan_cfg[1]"]
stages = 3
reason = "SCAN_CFG bit 1 (BIST inhibit) is a level that enters clk through a two-flop synchronizer and the flop bist_inhibit"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap_controller.scan_cfg[2]"]
reason = "SCAN_CFG bit 2 (AXI4-Lite inhibit) is a level that enters clk_reg through a two-flop synchronizer in the register block"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.bist_done"]
reason = "BIST done is a level that enters tck through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.bist_pass", "u_mbist.bist_fail_map"]
reason = "BIST_STATUS takes the pass flag and fail map only while the synchronized done is high, and they hold from the edge that raised done"

[[crossing]]
scheme = "static"
from = ["u_tap_controller.u_test_mode_buf/Y"]
reason = "test mode is SCAN_CFG bit 0 through this buffer. It is written through the TAP only while clk is stopped, and every mode holds the buffer's output by case analysis, so the bit starts no timed path"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# deliberate structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches (DLLx1) hold the scan data for half a cycle where a chain passes between the clk and clk_reg trees"

[[allow]]
what = "unread_input"
names = ["s_axi_awprot", "s_axi_arprot"]
reason = "the block does not use AXI4-Lite protection attributes"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are 32-bit words, so the byte offset within a word is not decoded"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "no writable register has a bit above 27"

[[allow]]
what = "unread_input"
names = ["pix_data[61]", "pix_data[62]", "pix_data[63]"]
reason = "bits 63 to 61 of a pixel pair are reserved and ignored"

# power
[power]
workload = "test=workload"
# each fakeram_256x64 counts at 3 mW and the fakeram7_64x28 at 1 mW at 1.0 GHz, and both scale with the
# clock to 3.333 and 1.111 mW at 0.9 ns, since the workload accesses them per cycle. At 0.9 ns the Liberty
# views give the line-store macros 0.984 to 0.990 mW, the rate-buffer macros 0.836 and 0.844 mW (0.958 mW
# on average over the ten) and the table 0.476 mW at the workload (run signoff-18), so these add the rest.
macro_mw.fakeram_256x64 = 2.376
macro_mw.fakeram7_64x28 = 0.635

# the feed points are generated with the floorplan and committed; they must stay those of the layout
[[rebuilt]]
committed = "signoff/power_sources.toml"
built = "build/slice_encoder/floorplan/power_sources.toml"

# targets of release 1.5, derived in the specification's section Release 1.5
[[goal]]
figure = "power_mw"
max = 55.5

[[goal]]
figure = "cell_area_um2"
max = 8050

[[goal]]
figure = "die_area_um2"
max = 27287

[[goal]]
figure = "setup_slack_ns"
min = 0.025

[[goal]]
figure = "hold_slack_ns"
min = 0.008

# planted faults: each damages one input of one of the project's own checks, in
# a copy of the project and its build, and that check must fail on it; the
# patches and tests/faults/damage.py say what each one breaks
[[fault]]
name = "routing_layer"
patch = "tests/faults/routing_layer.patch"
command = "make --no-print-directory check-floorplan -o build/slice_encoder/place/placed.odb FLOORPLAN_CHECK_DEF=build/slice_encoder/route/final.def"
says = "FAIL routing layers"
needs = ["build/slice_encoder/route/final.def", "build/slice_encoder/cts/scan_chains.txt"]

[[fault]]
name = "outline_moved"
patch = "tests/faults/outline_moved.patch"
command = "make --no-print-directory check-floorplan -o build/slice_encoder/place/placed.odb FLOORPLAN_CHECK_DEF=build/slice_encoder/route/final.def"
says = "FAIL die"
needs = ["build/slice_encoder/route/final.def", "build/slice_encoder/cts/scan_chains.txt"]

[[fault]]
name = "clock_tree_weak"
build = "python3 tests/faults/damage.py clock-buffers build/slice_encoder/route/final.def"
# placement estimates read release 1.2's routed tree up to 36 ps later than
# extraction (365 against 329 ps at SS), so this fault judges against 380 ps,
# and it judges no clock gate's aim, which gate_off_aim covers
command = "make --no-print-directory clock-report -o build/slice_encoder/route/final.def CLOCK_REPORT_ROUTED=0 CLOCK_REPORT_LIMITS='clk:380:80 clk_reg:420:80' CLOCK_GATE_JUDGED="
says = "limits 380/80 FAIL"
needs = ["build/slice_encoder/route/final.def"]

[[fault]]
name = "slvt_everywhere"
build = "python3 tests/faults/damage.py vt build/slice_encoder/route/final.def"
command = "make --no-print-directory slvt-share -o build/slice_encoder/route/final.def"
says = "FAIL slvt share"
needs = ["build/slice_encoder/route/final.def"]

[[fault]]
name = "chain_order"
build = "python3 tests/faults/damage.py swap-chain build/slice_encoder/cts/scan_chains.txt"
command = "make --no-print-directory shift-sim"
says = "elements not where the file puts them"
needs = ["build/slice_encoder/route/final.v", "build/slice_encoder/cts/scan_chains.txt"]

[[fault]]
name = "table_stuck_bit"
patch = "tests/faults/table_stuck_bit.patch"
command = "make --no-print-directory bist-sim"
says = "bist: FAIL"
needs = ["build/slice_encoder/route/final.v"]

[[fault]]
name = "enc_valid_reset"
patch = "tests/faults/enc_valid_reset.patch"
command = "make --no-print-directory reset-xcheck XCHECK_NETLISTS=build/slice_encoder/route/final.v"
# enc_valid is the held word flag qualified by the port, whose x keeps the
# link's port register from loading in a four-state run, so the x shows as
# table writes after reset that get no response or an unknown one
says = "response xx"
needs = ["build/slice_encoder/route/final.v"]

[[fault]]
name = "tdo_inverted"
patch = "tests/faults/tdo_inverted.patch"
command = "make --no-print-directory equivalence EQ_NETLIST=build/slice_encoder/route/final.v"
says = "NOT EQUIVALENT, exit 1"
needs = ["build/slice_encoder/route/final.v"]

[[fault]]
name = "reg_phase_unconstrained"
patch = "tests/faults/reg_phase_unconstrained.patch"
command = "make --no-print-directory gpl-check -o build/slice_encoder/place/global.odb"
says = "FAIL unconstrained or unclocked endpoints"
needs = ["build/slice_encoder/place/global.odb"]

[[fault]]
name = "slot_formula"
patch = "tests/faults/slot_formula.patch"
command = "make --no-print-directory model"
says = "FAIL line_store_slots"

[[fault]]
name = "doc_underline"
patch = "tests/faults/doc_underline.patch"
command = "make --no-print-directory ci-docs"
says = "FAIL doc/index.rst"

[[fault]]
name = "eco_report_lost"
patch = "tests/faults/eco_report_lost.patch"
command = "make --no-print-directory eco -o build/slice_encoder/route/routed.odb ECO_HOLD_MARGIN=20 ECO_MODES=func ECO_DIR=build/slice_encoder/eco-fault"
says = "ECO FAIL"
needs = ["build/slice_encoder/route/routed.odb"]

[[fault]]
name = "unloaded_cell"
build = "python3 tests/faults/damage.py unloaded-cell build/slice_encoder/route/final.def"
command = "make --no-print-directory unloaded-cells -o build/slice_encoder/route/final.def"
says = "FAIL cells that drive nothing"
needs = ["build/slice_encoder/route/final.def"]

[[fault]]
name = "gate_off_aim"
build = "python3 tests/faults/damage.py gate-delay build/slice_encoder/route/final.def"
# the extractor refuses the damaged DEF, as for clock_tree_weak, so this runs on
# placement parasitics; the insertion limits and the other gates are left to
# the full report, so that the clean copy passes whatever they read
command = "make --no-print-directory clock-report -o build/slice_encoder/route/final.def CLOCK_REPORT_ROUTED=0 CLOCK_REPORT_LIMITS= CLOCK_GATE_JUDGED=u_rate_control.u_init_gate.u_icg"
says = "FAIL clock gate aims"
needs = ["build/slice_encoder/route/final.def"]

[[fault]]
name = "spare_moved"
build = "python3 tests/faults/damage.py spare-moved build/slice_encoder/route/final.def"
command = "make --no-print-directory spare-check -o build/slice_encoder/route/final.def"
says = "FAIL spare moved"
needs = ["build/slice_encoder/route/final.def", "build/slice_encoder/floorplan/spares.txt"]
