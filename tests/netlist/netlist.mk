# netlist simulations

NETSIM_DIR ?= $(BUILD)/netsim
NETSIM_BENCHES := tests/netlist
FINAL_NETLIST ?= $(BUILD)/route/final.v
SCAN_CHAINS ?= $(CTS_DIR)/scan_chains.txt
SHIFT_NETLIST ?= $(FINAL_NETLIST)
SHIFT_SEED ?= 1
BIST_NETLIST ?= $(FINAL_NETLIST)
XCHECK_NETLISTS ?= $(NETLIST) $(wildcard $(FINAL_NETLIST))

MACRO_MODELS := tb/models/fakeram_256x64.sv tb/models/fakeram7_64x28.sv
RTL_MODELS := $(sort $(wildcard tb/models/*.sv))
CELL_MODELS := $(NETSIM_DIR)/cells/asap7_cells.v
STDCELL_DIR := $(PLATFORM_DIR)/verilog/stdcell
STDCELL_FILES := $(foreach group,AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 \
                   SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020,$(STDCELL_DIR)/asap7sc7p5t_$(group).v) \
                 $(STDCELL_DIR)/empty.v

.PHONY: netsim shift-sim bist-sim reset-xcheck
netsim: shift-sim bist-sim reset-xcheck

# the kit has models of its RVT cells only, and the other threshold voltages differ from them in name alone
$(CELL_MODELS): $(STDCELL_FILES)
	@mkdir -p $(@D)
	for vt in R L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $(STDCELL_FILES); done > $@

shift-sim: $(CELL_MODELS)
	$(PYTHON) scripts/shift_sim --netlist $(SHIFT_NETLIST) --chains $(SCAN_CHAINS) --seed $(SHIFT_SEED) \
	  --cells $(CELL_MODELS) $(addprefix --model ,$(MACRO_MODELS)) --bench $(NETSIM_BENCHES)/shift_tb.sv \
	  --simulator '$(SIMULATE)' --out $(NETSIM_DIR)/shift

bist-sim: $(CELL_MODELS)
	$(PYTHON) scripts/bist_sim --netlist $(BIST_NETLIST) $(addprefix --rtl ,$(RTL) $(RTL_MODELS)) \
	  --cells $(CELL_MODELS) $(addprefix --model ,$(MACRO_MODELS)) --bench $(NETSIM_BENCHES)/bist_tb.sv \
	  --simulator '$(SIMULATE)' --out $(NETSIM_DIR)/bist

reset-xcheck: $(CELL_MODELS)
	$(PYTHON) scripts/reset_xcheck $(addprefix --netlist ,$(XCHECK_NETLISTS)) $(addprefix --rtl ,$(RTL) $(RTL_MODELS)) \
	  --cells $(CELL_MODELS) $(addprefix --model ,$(MACRO_MODELS)) --bench $(NETSIM_BENCHES)/reset_xcheck_tb.sv \
	  --simulator '$(SIMULATE)' --out $(NETSIM_DIR)/xcheck
