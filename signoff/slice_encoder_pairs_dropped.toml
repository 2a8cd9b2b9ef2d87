include = ["signoff/slice_encoder.limits.toml", "signoff/power_sources.toml"]
design = "eco/pairs_dropped/design.json"

[files]
synth = "build/pairs_dropped/synth/slice_encoder.v"
def = "build/pairs_dropped/route/final.def"
gds = "build/pairs_dropped/route/final.gds"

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

# in capture the register domain runs on clk at 1.0 ns and the tester holds the AXI4-Lite ports and
# reads reg_irq only between captures, so they get half the clk period
[[timing.port]]
name = ["s_axi_*", "reg_irq"]
modes = ["capture"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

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
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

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
reason = "each reset is cleared at once and released through a two-flop reset synchronizer in the domain that it resets"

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
from = ["u_mbist.bist_done"]
reason = "BIST done is a level that enters tck through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.bist_pass", "u_mbist.bist_fail_map"]
reason = "BIST_STATUS takes the pass flag and fail map only while the synchronized done is high, and they hold from the edge that raised done"

[[crossing]]
scheme = "static"
from = ["u_tap_controller.scan_cfg"]
reason = "SCAN_CFG is shifted in through the TAP before a test and held while the test runs"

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
# each fakeram_256x64 counts at 3 mW and the fakeram7_64x28 at 1 mW. The Liberty views give the line-store
# macros 0.906 to 0.912 mW, the rate-buffer macros 0.772 and 0.776 mW and the table 0.445 mW at the
# workload, so these add the rest: the ten 256x64 macros average exactly 3 mW and the table 1 mW.
macro_mw.fakeram_256x64 = 2.119
macro_mw.fakeram7_64x28 = 0.555

# the feed points are generated with the floorplan and committed; they must stay those of the layout
[[rebuilt]]
committed = "signoff/power_sources.toml"
built = "build/slice_encoder/floorplan/power_sources.toml"

# targets of release 1.3, derived in the specification's section Release 1.3, which the ECO keeps
[[goal]]
figure = "power_mw"
max = 49.5

[[goal]]
figure = "cell_area_um2"
max = 7850

[[goal]]
figure = "die_area_um2"
max = 27287

[[goal]]
figure = "setup_slack_ns"
min = 0.025

[[goal]]
figure = "hold_slack_ns"
min = 0.008

# what the ECO keeps of the routed layout of release 1.3
[frozen]
start = "build/slice_encoder/route/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "the ECO rewires spare cells that release 1.3 placed and routes only the nets that it touches, on M1 to M4, so every cell, fill cell and base layer, the pins, the outline, and M5 to M9 with V4 to V8 and the straps of the power grid above M4 stay as they are"

# the ECO's own targets, from its plan (specification, section Release 1.4)
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 32

# planted faults in the ECO's own checks (tests/faults)
[[fault]]
name = "eco_chain_order"
build = "python3 tests/faults/damage.py swap-chain build/pairs_dropped/cts/scan_chains.txt"
command = "make --no-print-directory pairs-dropped-shift"
says = "elements not where the file puts them"
needs = ["build/pairs_dropped/route/final.v", "build/pairs_dropped/cts/scan_chains.txt"]

[[fault]]
name = "eco_spare_unlisted"
build = "python3 tests/faults/damage.py used-dropped build/pairs_dropped/eco/used.txt"
command = "make --no-print-directory pairs-dropped-spares"
says = "FAIL spare cells"
needs = ["build/pairs_dropped/route/final.def", "build/pairs_dropped/eco/used.txt", "build/slice_encoder/floorplan/spares.txt"]
